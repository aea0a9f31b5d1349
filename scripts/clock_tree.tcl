#!/bin/sh
# sta takes no script arguments, so the shell hands them over in SCRIPT_ARGS \
exec env SCRIPT_ARGS="$*" sta -no_init -no_splash -exit "$0"

# usage: scripts/clock_tree.tcl [--level pcs_tile|pcs_lane] [--corner slow|fast] [--sdc SDC]
#   [--tile-netlist V --tile-spef SPEF] [--lane-netlist V --lane-spef SPEF] [--estimate [--tile-db DB] [--lane-db DB]]
# {corner} in a parasitics path stands for the kit corner, SS or FF, as in the signoff command's parasitics folder
set name clock_tree
set script [file normalize [info script]]
source [file join [file dirname $script] flat_design.tcl]

set core_skew_limit 100.0
set core_insertion_limit 600.0
set serdes_skew_limit 80.0
set serdes_insertion_limit 350.0

set options [parse_options {
  --level pcs_tile --corner "" --sdc ""
  --tile-netlist build/pcs_tile/6_final.v --tile-spef build/pcs_tile/6_final.spef
  --lane-netlist build/pcs_lane/6_final.v --lane-spef build/pcs_lane/6_final.spef
  --estimate 0 --tile-db build/pcs_tile/place.odb --lane-db build/pcs_lane/place.odb
  --lane-lib build/pcs_lane/pcs_lane_slow.lib --work build/scripts/clock_tree
} {--estimate}]
set level [dict get $options --level]
if {$level ni {pcs_tile pcs_lane}} {
  finish "unknown level $level"
}
set levels [expr {$level eq "pcs_tile" ? {pcs_lane pcs_tile} : {pcs_lane}}]
if {[dict get $options --sdc] eq ""} {
  dict set options --sdc constraints/${level}_func.sdc
}
if {![file isfile [dict get $options --sdc]]} {
  finish "[dict get $options --sdc] is missing"
}

# without a corner, one session for each corner
if {[dict get $options --corner] eq ""} {
  if {[dict get $options --estimate]} {
    set options [estimate $options $levels]
  }
  set keys {--lane-netlist --lane-spef}
  if {$level eq "pcs_tile"} {
    lappend keys --tile-netlist --tile-spef
  }
  require_files $options $keys
  set failures {}
  set summary {}
  foreach corner {slow fast} {
    set words [list --level $level --corner $corner --sdc [dict get $options --sdc]]
    foreach key $keys {
      lappend words $key [corner_file [dict get $options $key] $corner]
    }
    if {[dict get $options --estimate]} {
      lappend words --estimate
    }
    catch {exec env SCRIPT_ARGS=$words sta -no_init -no_splash -exit $script 2>@1} output
    set verdict "FAIL $name: the $corner session ended without a verdict"
    foreach line [split $output \n] {
      if {[regexp {^(PASS|FAIL) } $line]} {
        set verdict $line
      } elseif {![regexp {^(Warning|Error|\[|child process)} $line]} {
        puts $line
        if {[regexp {^core_clk (over|in the lane)} $line]} {
          lappend summary "$corner: $line"
        }
      }
    }
    if {![string match "PASS *" $verdict]} {
      lappend failures "$corner: [regsub {^FAIL [a-z_]+: } $verdict {}]"
    }
  }
  # both corners side by side
  foreach line $summary {
    puts $line
  }
  finish [join $failures "; "]
}

set corner [dict get $options --corner]
if {[catch {
  if {$level eq "pcs_tile"} {
    load_flat $options $corner [dict get $options --sdc]
  } else {
    suppress_msg 1212
    foreach library [corner_libraries $corner] {
      read_liberty $library
    }
    read_verilog [dict get $options --lane-netlist]
    link_design pcs_lane
    set ::trees [expr {[llength [get_cells -quiet clkbuf_*]] ? "lane" : ""}]
    set ::clock_tree_built [expr {$::trees ne ""}]
    read_sdc [dict get $options --sdc]
    read_spef [corner_file [dict get $options --lane-spef] $corner]
    set ::parasitics_problem [annotation_problem [dict get $options --estimate]]
    if {$::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
} message]} {
  finish "cannot load the design: $message"
}
if {!$::clock_tree_built} {
  finish "no clock tree in the [expr {$level eq "pcs_lane" || "lane" ni $::trees ? "lane" : "tile"}] netlist (no clkbuf_ cells)"
}

if {[catch {
  # arrivals are computed on demand, so one slack query brings them up to date first
  sta::worst_slack_cmd max

  # late arrival of the rising clock edge at a pin, in ps
  proc arrival {pin clock} {
    set latest ""
    foreach vertex [$pin vertices] {
      set paths [$vertex path_iterator rise max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp { (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> tag_clock] && $tag_clock eq $clock} {
          set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
          if {$latest eq "" || $time > $latest} {
            set latest $time
          }
        }
      }
      $paths finish
    }
    return $latest
  }

  # edge-triggered registers of a clock, by block, SRAM macros left out
  proc sinks {clock} {
    set blocks {}
    set unreached {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {[string match fakeram* [[[$pin instance] cell] name]]} {
        continue
      }
      set time [arrival $pin $clock]
      if {$time eq ""} {
        lappend unreached [get_full_name $pin]
        continue
      }
      set block [expr {$::level eq "pcs_lane" ? "lane" : "top"}]
      regexp {^(u_lane\d)/} [get_full_name $pin] -> block
      dict lappend blocks $block $time
    }
    if {[llength $unreached]} {
      lappend ::problems "$clock has no arrival at [llength $unreached] register clock pins, such as [lindex $unreached 0]"
    }
    return $blocks
  }

  # a hardened lane's pin in the flat netlist: the earliest arrival at the loads of its net in the lane
  proc nearest_load_arrival {net clock} {
    set first ""
    foreach pin [get_pins -quiet -of_objects [get_nets $net]] {
      if {[get_property $pin direction] eq "input" && [llength [$pin vertices]]} {
        set time [arrival $pin $clock]
        if {$time ne "" && ($first eq "" || $time < $first)} {
          set first $time
        }
      }
    }
    return $first
  }

  proc span {times} {
    set sorted [lsort -real $times]
    return [list [llength $sorted] [lindex $sorted 0] [lindex $sorted end]]
  }

  set problems {}
  if {$::parasitics_problem ne ""} {
    lappend problems $::parasitics_problem
  }
  puts "$name: $level at the $corner corner, [dict get $options --sdc]"
  if {[dict get $options --estimate]} {
    puts "note: wires from placement estimates, not from extracted parasitics"
  }

  # core_clk over the nine blocks, or over the lane alone
  set blocks [sinks core_clk]
  puts [format "%-9s %-9s %9s %9s %9s" clock block registers "min (ps)" "max (ps)"]
  set all {}
  foreach block [lsort [dict keys $blocks]] {
    lassign [span [dict get $blocks $block]] count low high
    puts [format "%-9s %-9s %9d %9.1f %9.1f" core_clk $block $count $low $high]
    lappend all {*}[dict get $blocks $block]
  }
  if {![llength $all]} {
    finish "no register is clocked by core_clk"
  }
  lassign [span $all] count low high
  set skew [expr {$high - $low}]
  if {$level eq "pcs_tile"} {
    if {[llength [dict keys $blocks]] != 9} {
      lappend problems "core_clk reaches [llength [dict keys $blocks]] blocks, not nine"
    }
    puts [format "core_clk over %d blocks: insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
      [llength [dict keys $blocks]] $high $core_insertion_limit $skew $core_skew_limit]
    if {$high > $core_insertion_limit} {
      lappend problems [format "core_clk insertion %.1f ps" $high]
    }
    if {$skew > $core_skew_limit} {
      lappend problems [format "core_clk skew %.1f ps" $skew]
    }
  } else {
    puts [format "core_clk in the lane: insertion %.1f ps, skew %.1f ps (judged over the nine blocks at the tile)" $high $skew]
  }

  # the trunk: core_clk at each lane's pin, taken at the nearest loads of its net in the lane, and what
  # the lane adds from there to its latest register
  if {$level eq "pcs_tile"} {
    puts [format "%-9s %-9s %9s %9s" clock block "pin (ps)" "in lane"]
    foreach lane {0 1 2 3 4 5 6 7} {
      set pin_arrival [nearest_load_arrival u_lane$lane/core_clk core_clk]
      if {$pin_arrival eq "" || ![dict exists $blocks u_lane$lane]} {
        lappend problems "core_clk has no arrival at the pin of u_lane$lane"
        continue
      }
      lassign [span [dict get $blocks u_lane$lane]] count low high
      puts [format "%-9s %-9s %9.1f %9.1f" core_clk u_lane$lane $pin_arrival [expr {$high - $pin_arrival}]]
    }
  }

  # serdes clocks from each lane's pin
  puts [format "%-9s %-9s %9s %9s %9s %9s" clock block registers "pin (ps)" "insertion" "skew"]
  set lanes [expr {$level eq "pcs_tile" ? {0 1 2 3 4 5 6 7} : {""}}]
  foreach lane $lanes {
    foreach side {rx tx} {
      set clock ${side}_clk$lane
      set block [expr {$lane eq "" ? "lane" : "u_lane$lane"}]
      set net [expr {$lane eq "" ? "${side}_clk" : "u_lane$lane/${side}_clk"}]

      # inside the tile the pin's arrival is taken at the nearest loads of its net in the lane
      if {$lane eq ""} {
        set pin_arrival [arrival [sta::find_pin ${side}_clk] $clock]
      } else {
        set pin_arrival [nearest_load_arrival $net $clock]
      }
      set times {}
      set lane_blocks [sinks $clock]
      if {[dict exists $lane_blocks $block]} {
        set times [dict get $lane_blocks $block]
      }
      if {![llength $times] || $pin_arrival eq ""} {
        lappend problems "$clock reaches no register in $block"
        continue
      }
      lassign [span $times] count low high
      set insertion [expr {$high - $pin_arrival}]
      set skew [expr {$high - $low}]
      puts [format "%-9s %-9s %9d %9.1f %9.1f %9.1f" $clock $block $count $pin_arrival $insertion $skew]
      if {$insertion > $serdes_insertion_limit} {
        lappend problems [format "%s insertion %.1f ps" $clock $insertion]
      }
      if {$skew > $serdes_skew_limit} {
        lappend problems [format "%s skew %.1f ps" $clock $skew]
      }
    }
  }
  puts "limits: rx and tx insertion $serdes_insertion_limit ps and skew $serdes_skew_limit ps from the lane pin"
  # every problem goes into the verdict, so that one does not hide another
  finish [join $problems "; "]
} message]} {
  finish "cannot measure the trees: $message"
}
