#!/bin/sh
# sta takes no script arguments, so the shell hands them over in SCRIPT_ARGS \
exec env SCRIPT_ARGS="$*" sta -no_init -no_splash -threads 4 -exit "$0"

# {corner} in a parasitics path stands for the kit corner, SS or FF
set name gray_buses_flat
set max_delay 700.0
set max_spread 150.0
source [file join [file dirname [file dirname [file normalize [info script]]]] flat_design.tcl]

set options [parse_options {
  --corner slow --out ""
  --tile-netlist build/pcs_tile/6_final.v --tile-spef build/pcs_tile/6_final.spef
  --lane-netlist build/pcs_lane/6_final.v --lane-spef build/pcs_lane/6_final.spef
  --lane-sdc constraints/pcs_lane_crossings.sdc --estimate 0
} {}]
set corner [dict get $options --corner]
if {$corner ni {slow fast} || [dict get $options --out] eq ""} {
  finish "give --corner slow or fast and --out"
}
require_files $options {--tile-netlist --tile-spef --lane-netlist --lane-spef --lane-sdc}
if {[catch {load_flat $options $corner constraints/pcs_tile_func.sdc} message]} {
  finish "cannot load the flat tile: $message"
}
if {!$::clock_tree_built} {
  finish "clocks are ideal, because not both netlists have their clock trees"
}

# data delay from the launch clock pin to the first-stage D pin, one row a bit
suppress_msg 1010
set bits {}
set buses {}
set problems {}
if {$::parasitics_problem ne ""} {
  lappend problems $::parasitics_problem
}
if {[catch {
  for {set lane 0} {$lane < 8} {incr lane} {
    foreach buffer {rx tx} {
      foreach pointer {write read} {
        set bus "${buffer}_elastic_buffer ${pointer}_gray"
        set stages [get_cells -quiet u_lane$lane/u_${buffer}_buffer.u_${pointer}_gray_sync.first_stage*]
        if {![llength $stages]} {
          lappend problems "u_lane$lane $bus has no first stage"
          continue
        }
        set delays {}
        foreach stage $stages {
          set data_pin [get_pins -quiet [get_full_name $stage]/D]
          if {![llength $data_pin]} {
            lappend problems "[get_full_name $stage] has no D pin"
            continue
          }
          set launch [get_fanin -to $data_pin -startpoints_only -flat]
          if {[llength $launch] != 1 || [get_property [lindex $launch 0] is_register_clock] != 1} {
            lappend problems "[get_full_name $data_pin] is reached from [llength $launch] start points, not one register"
            continue
          }
          set path [find_timing_paths -from $launch -to $data_pin -path_delay max]
          if {![llength $path]} {
            lappend problems "no timed path into [get_full_name $data_pin]"
            continue
          }
          set delay [expr {([$path data_arrival_time] - [$path source_clk_latency]) * 1e12}]
          lappend delays $delay
          lappend bits [list u_lane$lane $bus [get_full_name $launch] [get_full_name $data_pin] $delay]
        }
        if {[llength $delays]} {
          set delays [lsort -real $delays]
          lappend buses [list u_lane$lane $bus [llength $delays] [lindex $delays end] [expr {[lindex $delays end] - [lindex $delays 0]}]]
        }
      }
    }
  }
} message]} {
  finish "cannot measure the buses: $message"
}

set handle [open [dict get $options --out] w]
puts $handle "$name: pcs_tile flat with u_lane0 to u_lane7, $corner corner ([corner_code $corner]), routed parasitics"
puts $handle "tile [corner_file [dict get $options --tile-netlist] $corner], [corner_file [dict get $options --tile-spef] $corner]"
puts $handle "lane [corner_file [dict get $options --lane-netlist] $corner], [corner_file [dict get $options --lane-spef] $corner]"
puts $handle "limits: $max_delay ps a bit from the launch clock pin, $max_spread ps spread over a bus"
puts $handle ""
puts $handle [format "%-7s %-6s %-30s %10s  %s" lane corner bus "delay (ps)" "launch -> first stage"]
foreach row $bits {
  lassign $row lane bus launch capture delay
  puts $handle [format "%-7s %-6s %-30s %10.1f  %s -> %s" $lane $corner $bus $delay $launch $capture]
}
puts $handle ""
puts $handle [format "%-7s %-6s %-30s %4s %10s %12s  %s" lane corner bus bits "max (ps)" "spread (ps)" result]
foreach row $buses {
  lassign $row lane bus count worst spread
  set result ok
  if {$worst > $max_delay} {
    set result "over $max_delay ps"
    lappend problems [format "%s %s: %.1f ps" $lane $bus $worst]
  }
  if {$spread > $max_spread} {
    set result "spread over $max_spread ps"
    lappend problems [format "%s %s: spread %.1f ps" $lane $bus $spread]
  }
  puts $handle [format "%-7s %-6s %-30s %4d %10.1f %12.1f  %s" $lane $corner $bus $count $worst $spread $result]
}
if {[llength $buses] != 32} {
  lappend problems "[llength $buses] of 32 buses measured"
}
set worst_bit [lindex [lsort -real -index 4 $bits] end]
set widest [lindex [lsort -real -index 4 $buses] end]
if {[llength $bits]} {
  puts $handle [format "worst bit %.1f ps (%s %s), widest spread %.1f ps (%s %s), %d bits in %d buses" \
    [lindex $worst_bit 4] [lindex $worst_bit 0] [lindex $worst_bit 1] [lindex $widest 4] [lindex $widest 0] [lindex $widest 1] \
    [llength $bits] [llength $buses]]
}
set verdict [lindex $problems 0]
puts $handle [expr {$verdict eq "" ? "PASS $name" : "FAIL $name: $verdict"}]
close $handle
finish $verdict
