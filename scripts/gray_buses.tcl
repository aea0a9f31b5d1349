#!/bin/sh
# openroad takes no script arguments, so the shell hands them over in SCRIPT_ARGS \
exec env SCRIPT_ARGS="$*" openroad -no_init -no_splash -exit "$0"

# usage: scripts/gray_buses.tcl [--level pcs_lane|pcs_tile] [--db LANE_DB] [--spef LANE_SPEF | --estimate] [--sdc SDC]
set name gray_buses
set max_delay 700.0
set max_spread 150.0

proc finish {verdict} {
  global name
  if {$verdict eq ""} {
    puts "PASS $name"
    exit 0
  }
  puts "FAIL $name: $verdict"
  exit 1
}

set options {--level pcs_lane --db build/pcs_lane/6_final.odb --spef build/pcs_lane/6_final.spef --estimate 0 --sdc constraints/pcs_lane_func.sdc}
set words [expr {[info exists ::env(SCRIPT_ARGS)] ? $::env(SCRIPT_ARGS) : {}}]
while {[llength $words]} {
  set words [lassign $words key]
  if {$key eq "--estimate"} {
    dict set options --estimate 1
  } elseif {[dict exists $options $key] && [llength $words]} {
    set words [lassign $words value]
    dict set options $key $value
  } else {
    finish "unknown or incomplete option $key"
  }
}
set level [dict get $options --level]
if {$level ni {pcs_lane pcs_tile}} {
  finish "unknown level $level"
}
foreach key {--db --sdc} {
  if {![file isfile [dict get $options $key]]} {
    finish "[dict get $options $key] is missing"
  }
}
if {![dict get $options --estimate] && ![file isfile [dict get $options --spef]]} {
  finish "parasitics [dict get $options --spef] are missing (--estimate allows placement estimates)"
}

# slow corner
if {![info exists ::env(FLOW_HOME)]} {
  finish "FLOW_HOME is not set"
}
set libraries {}
foreach vt {L R SL} {
  foreach file [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz \
    SEQ_${vt}VT_SS_nldm_220123.lib SIMPLE_${vt}VT_SS_nldm_211120.lib.gz] {
    lappend libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$file
  }
}

suppress_message STA 1212
if {[catch {
  read_db [dict get $options --db]
  foreach library $libraries {
    read_liberty $library
  }

  # before the tree is built the clock nets are single unbuffered nets, so clocks stay ideal there
  set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
  read_sdc [dict get $options --sdc]
  set clocks ideal
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    set clocks propagated
  }
  if {[dict get $options --estimate]} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimates"
  } else {
    read_spef [dict get $options --spef]
    set parasitics [dict get $options --spef]
  }
} message]} {
  finish "cannot load the lane: $message"
}

# data delay from the launch clock pin to the first-stage D pin, one row a bus
# the two clocks of a crossing share no period, which every path query would otherwise repeat
suppress_message STA 1010
set rows {}
set problems {}
if {![dict get $options --estimate]} {
  source [file join [file dirname [file normalize [info script]]] parasitics.tcl]
  set annotation [annotation_problem 0]
  if {$annotation ne ""} {
    lappend problems $annotation
  }
}
if {[catch {
  foreach buffer {rx tx} {
    foreach pointer {write read} {
      set bus "${buffer}_elastic_buffer ${pointer}_gray"
      set stages [get_cells u_${buffer}_buffer.u_${pointer}_gray_sync.first_stage*]
      if {![llength $stages]} {
        lappend problems "$bus has no first stage"
        continue
      }
      set delays {}
      foreach stage $stages {
        set data_pin ""
        foreach pin [get_pins -of_objects $stage] {
          if {[get_property $pin lib_pin_name] eq "D"} {
            set data_pin $pin
          }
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
        lappend delays [expr {([$path data_arrival_time] - [$path source_clk_latency]) * 1e12}]
      }
      if {![llength $delays]} {
        continue
      }
      set delays [lsort -real $delays]
      lappend rows [list $bus [llength $delays] [lindex $delays end] [expr {[lindex $delays end] - [lindex $delays 0]}]]
    }
  }
} message]} {
  finish "cannot measure the buses: $message"
}

puts "$name: [dict get $options --db], slow corner, $parasitics, $clocks clocks"
if {[dict get $options --estimate]} {
  puts "note: delays from placement estimates, not from extracted parasitics"
}
if {$level eq "pcs_tile"} {
  puts "note: every lane is the same hardened lane, so this lane's figures stand for all eight"
  set lanes {0 1 2 3 4 5 6 7}
} else {
  set lanes {0}
}
puts [format "%-5s %-32s %4s %10s %10s  %s" lane bus bits "max (ps)" "spread" result]
foreach lane $lanes {
  foreach row $rows {
    lassign $row bus bits worst spread
    set result ok
    if {$worst > $max_delay} {
      set result "over $max_delay ps"
      lappend problems [format "%s: %.1f ps" $bus $worst]
    } elseif {$spread > $max_spread} {
      set result "spread over $max_spread ps"
      lappend problems [format "%s: spread %.1f ps" $bus $spread]
    }
    puts [format "%-5s %-32s %4d %10.1f %10.1f  %s" $lane $bus $bits $worst $spread $result]
  }
}
if {[llength $rows] != 4} {
  lappend problems "[llength $rows] of 4 buses measured"
}
finish [lindex [lsort -unique $problems] 0]
