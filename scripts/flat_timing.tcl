#!/bin/sh
# sta takes no script arguments, so the shell hands them over in SCRIPT_ARGS \
exec env SCRIPT_ARGS="$*" sta -no_init -no_splash -exit "$0"

# usage: scripts/flat_timing.tcl [--modes func,shift | --mode func|shift --corner slow|fast]
#   [--func-sdc SDC] [--shift-sdc SDC] [--lane-sdc SDC|none]
#   [--tile-netlist V --tile-spef SPEF] [--lane-netlist V --lane-spef SPEF] [--estimate [--tile-db DB] [--lane-db DB]]
# {corner} in a parasitics path stands for the kit corner, SS or FF, as in the signoff command's parasitics folder
set name flat_timing
set script [file normalize [info script]]
source [file join [file dirname $script] flat_design.tcl]

set options [parse_options {
  --mode "" --corner "" --modes func,shift --func-sdc constraints/pcs_tile_func.sdc --shift-sdc constraints/pcs_tile_shift.sdc
  --lane-sdc constraints/pcs_lane_crossings.sdc
  --tile-netlist build/pcs_tile/6_final.v --tile-spef build/pcs_tile/6_final.spef
  --lane-netlist build/pcs_lane/6_final.v --lane-spef build/pcs_lane/6_final.spef
  --estimate 0 --tile-db build/pcs_tile/place.odb --lane-db build/pcs_lane/place.odb
  --lane-lib build/pcs_lane/pcs_lane_slow.lib --work build/scripts/flat_timing --port-db build/pcs_tile/6_final.odb
} {--estimate}]
set keys {--lane-netlist --lane-spef --tile-netlist --tile-spef --func-sdc --shift-sdc --lane-sdc}

# without a mode and corner, one session for each pair
if {[dict get $options --mode] eq "" && [dict get $options --corner] eq ""} {
  if {[dict get $options --estimate]} {
    set options [estimate $options {pcs_lane pcs_tile}]
  }
  require_files $options $keys
  set rows {}
  set failures {}
  set notes {}
  set modes [split [dict get $options --modes] ,]
  if {![llength $modes] || [llength [lsearch -all -inline -not -regexp $modes {^(func|shift)$}]]} {
    finish "modes [dict get $options --modes]: give func, shift or func,shift"
  }
  foreach mode $modes {
    foreach corner {slow fast} {
      set words [list --mode $mode --corner $corner]
      foreach key $keys {
        lappend words $key [corner_file [dict get $options $key] $corner]
      }

      # Port budgets count from the mean clock arrival at the tile's own registers, as the tile's sign-off
      # takes it with each lane a macro. In the flat netlist that mean would take in every lane register
      # too, so a session of the routed tile alone writes the port delays with that arrival resolved to
      # numbers (the hand-off's constraints script), and the flat session reads them.
      if {![dict get $options --estimate]} {
        set ports [dict get $options --work]/ports/pcs_tile_${mode}_$corner.sdc
        file mkdir [file dirname $ports]
        set resolve [list [file join [file dirname $script] handoff constraints.tcl] --level pcs_tile --mode $mode \
          --corner $corner --db [dict get $options --port-db] --spef [corner_file [dict get $options --tile-spef] $corner] \
          --sdc [dict get $options --$mode-sdc] --out $ports --work [file dirname $ports]]
        set status [catch {exec {*}$resolve 2>@1} output]
        set log [file rootname $ports].log
        set handle [open $log w]
        puts $handle $output
        close $handle
        if {$status || ![regexp -line {^PASS constraints$} $output] || ![file isfile $ports]} {
          lappend rows [list $mode $corner - - - - - -]
          lappend failures "$mode $corner: the tile's port delays could not be resolved, see $log"
          continue
        }
        lappend words --$mode-sdc $ports
      }
      if {[dict get $options --estimate]} {
        lappend words --estimate
      }
      catch {exec env SCRIPT_ARGS=$words sta -no_init -no_splash -exit $script 2>@1} output
      set file [dict get $options --work]/${mode}_$corner.log
      file mkdir [file dirname $file]
      set handle [open $file w]
      puts $handle $output
      close $handle
      foreach line [split $output \n] {
        if {[string match "note: clocks are ideal*" $line] && $line ni $notes} {
          lappend notes $line
        }
      }
      if {[regexp -line {^slack (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $output -> setup_wns setup_tns setup_ends hold_wns hold_tns hold_ends]} {
        lappend rows [list $mode $corner $setup_wns $setup_tns $setup_ends $hold_wns $hold_tns $hold_ends]
        if {$setup_wns < 0 || $hold_wns < 0} {
          lappend failures [format "%s %s: setup %.1f ps, hold %.1f ps" $mode $corner $setup_wns $hold_wns]
        }
      } else {
        lappend rows [list $mode $corner - - - - - -]
      }

      # the session's own verdict covers its parasitics and every step after the slack
      if {![regexp -line {^PASS } $output]} {
        set reason "no verdict"
        regexp -line {^FAIL [a-z_]+: (.*)$} $output -> reason
        lappend failures "$mode $corner: $reason, see $file"
      }
    }
  }
  puts "$name: pcs_tile flat, [dict get $options --tile-netlist] with u_lane0 to u_lane7 from [dict get $options --lane-netlist]"
  if {[dict get $options --estimate]} {
    puts "note: wires from placement estimates, not from extracted parasitics"
  }
  if {[dict get $options --lane-sdc] ne "none"} {
    puts "note: crossing exceptions of [dict get $options --lane-sdc] applied inside each lane"
  }
  if {[dict get $options --estimate]} {
    puts "note: port delays count from the mean clock arrival over every register of the flat tile, lanes included"
  } else {
    puts "note: port delays count from the mean clock arrival at the tile's own registers, resolved on [dict get $options --port-db]"
  }
  foreach note $notes {
    puts $note
  }
  puts [format "%-6s %-6s %11s %11s %6s %11s %11s %6s" mode corner "setup WNS" "setup TNS" ends "hold WNS" "hold TNS" ends]
  foreach row $rows {
    puts [format "%-6s %-6s %11s %11s %6s %11s %11s %6s" {*}$row]
  }
  puts "(ps; ends counts the endpoints with negative slack)"
  finish [lindex $failures 0]
}

set mode [dict get $options --mode]
set corner [dict get $options --corner]
if {$mode ni {func shift} || $corner ni {slow fast}} {
  finish "mode $mode and corner $corner: give func or shift and slow or fast, or neither"
}
require_files $options $keys
if {[catch {load_flat $options $corner [dict get $options --$mode-sdc]} message]} {
  finish "cannot load the flat tile: $message"
}
if {![llength $::trees]} {
  puts "note: clocks are ideal, because neither netlist has a clock tree"
} elseif {!$::clock_tree_built} {
  puts "note: clocks are ideal, because only the $::trees netlist has a clock tree"
}

if {[catch {
  # worst and total negative slack, and the failing endpoints, in ps
  set figures {}
  foreach side {max min} {
    set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
    if {abs($worst) > 1e6} {
      error "no [dict get {max setup min hold} $side] check is timed"
    }
    set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
    lappend figures [format %.1f $worst] [format %.1f $total] [sta::endpoint_violation_count $side]
  }
  puts "slack [join $figures { }]"

  # the worst path of each group goes to the session's log
  report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1
  report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1
} message]} {
  finish "cannot time the flat tile: $message"
}

finish $::parasitics_problem
