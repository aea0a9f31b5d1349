#!/bin/sh
# openroad takes no script arguments, so the shell hands them over in SCRIPT_ARGS \
exec env SCRIPT_ARGS="$*" openroad -no_init -no_splash -threads 4 -exit "$0"

# How far apart cfg_clk and core_clk may arrive at the tile's pins. The two clocks are timed as related
# clocks with their edges aligned at the pins; if cfg_clk arrives d ps after core_clk, the paths from
# core_clk to cfg_clk gain d of setup and lose d of hold, and the paths from cfg_clk to core_clk lose d of
# setup and gain d of hold. The tolerance is the range of d that leaves every such path with slack,
# over and above the clocks' uncertainty, at the corner of one session.
set name clock_alignment
source [file join [file dirname [file normalize [info script]]] common.tcl]
set options [parse_options {--corner "" --db build/pcs_tile/6_final.odb --spef "" --out "" --sdc constraints/pcs_tile_func.sdc}]
set corner [dict get $options --corner]
set out [dict get $options --out]
if {$out eq ""} {
  finish "give --out"
}
require_files [dict get $options --db] [dict get $options --spef] [dict get $options --sdc]

# the worst path of one kind from one clock to another, as {slack startpoint endpoint}, or {} if none
proc worst_path {from to kind} {
  set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $kind \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  set path [lindex $ends 0]
  set slack [expr {[$path slack] * 1e12}]
  return [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

if {[catch {
  read_corner pcs_tile $corner
  read_db [dict get $options --db]
  set ::clock_tree_built 1
  read_sdc [dict get $options --sdc]
  set_propagated_clock [all_clocks]
  read_spef [dict get $options --spef]

  set rows {}
  foreach {from to} {core_clk cfg_clk cfg_clk core_clk} {
    foreach kind {max min} {
      set worst [worst_path $from $to $kind]
      if {$worst eq ""} {
        finish "no $kind path from $from to $to at $corner"
      }
      dict set rows $from,$to,$kind $worst
    }
  }
} message]} {
  finish "timing at $corner: $message"
}

# d may be as late as both the hold of core to cfg and the setup of cfg to core allow, and as early
# as the setup of core to cfg and the hold of cfg to core allow
set late [expr {min([lindex [dict get $rows core_clk,cfg_clk,min] 0], [lindex [dict get $rows cfg_clk,core_clk,max] 0])}]
set early [expr {min([lindex [dict get $rows core_clk,cfg_clk,max] 0], [lindex [dict get $rows cfg_clk,core_clk,min] 0])}]

file mkdir [file dirname $out]
set file [open $out w]
puts $file "clock_alignment: cfg_clk against core_clk at the tile's pins, $corner corner, [dict get $options --db], [dict get $options --spef]"
puts $file "worst path of each kind between the two clocks, slack in ps after the clocks' uncertainty:"
foreach key [dict keys $rows] {
  lassign [split $key ,] from to kind
  lassign [dict get $rows $key] slack start end
  puts $file [format "  %-8s -> %-8s %-5s %8.1f  %s -> %s" $from $to [expr {$kind eq "max" ? "setup" : "hold"}] $slack $start $end]
}
puts $file [format "cfg_clk may arrive from %.1f ps before to %.1f ps after core_clk at the pins" $early $late]
set verdict ""
if {$early < 0 || $late < 0} {
  set verdict "the aligned clocks already miss at $corner"
}
puts $file [expr {$verdict eq "" ? "PASS $name" : "FAIL $name: $verdict"}]
close $file
puts "$name: [format {%s: cfg_clk from %.1f ps before to %.1f ps after core_clk} $corner $early $late]"
finish $verdict
