#!/bin/sh
# openroad takes no script arguments, so the shell hands them over in SCRIPT_ARGS \
exec env SCRIPT_ARGS="$*" openroad -no_init -no_splash -exit "$0"

# usage: scripts/utilization.tcl --level pcs_lane|pcs_tile [--db FINAL_DB] [--floorplan FLOORPLAN_DB] [--unrouted]
set name utilization
set max_channel 10.0
set center_tolerance 5.0

proc finish {verdict} {
  global name
  if {$verdict eq ""} {
    puts "PASS $name"
    exit 0
  }
  puts "FAIL $name: $verdict"
  exit 1
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

set options {--level pcs_lane --db "" --floorplan "" --unrouted 0}
set words [expr {[info exists ::env(SCRIPT_ARGS)] ? $::env(SCRIPT_ARGS) : {}}]
while {[llength $words]} {
  set words [lassign $words key]
  if {$key eq "--unrouted"} {
    dict set options --unrouted 1
  } elseif {[dict exists $options $key] && [llength $words]} {
    set words [lassign $words value]
    dict set options $key $value
  } else {
    finish "unknown or incomplete option $key"
  }
}
set level [dict get $options --level]
switch $level {
  pcs_lane {set top_layer M6}
  pcs_tile {set top_layer M7}
  default {finish "unknown level $level"}
}
set db [dict get $options --db]
if {$db eq ""} {
  set db build/$level/6_final.odb
}
set floorplan_db [dict get $options --floorplan]
foreach file [list $db $floorplan_db] {
  if {$file ne "" && ![file isfile $file]} {
    finish "$file is missing"
  }
}

set results {}
set problems {}
proc result {item value limit passed} {
  global results problems
  lappend results [list $item $value $limit [expr {$passed ? "ok" : "MISS"}]]
  if {!$passed} {
    lappend problems "$item $value"
  }
}

# standard-cell area over the core left free by macros, taps and fillers left out
proc utilization {block} {
  set core [$block getCoreArea]
  set free [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set free [expr {$free - $area}]
    } elseif {![$master isFiller] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}
              && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  return [expr {100.0 * $cells / $free}]
}

if {[catch {read_db $db} message]} {
  finish "cannot read $db: $message"
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# the floorplan's figure is judged by the flow's layout check and only shown here
if {$floorplan_db ne ""} {
  set floorplan [odb::dbDatabase_create]
  if {[catch {odb::read_db $floorplan $floorplan_db} message]} {
    finish "cannot read $floorplan_db: $message"
  }
  set target [expr {$level eq "pcs_lane" ? "58% target" : ""}]
  lappend results [list "utilization at the floorplan" [format %.1f%% [utilization [[$floorplan getChip] getBlock]]] $target "reported"]
}
lappend results [list "utilization, [file tail $db]" [format %.1f%% [utilization $block]] "" "reported"]

# routing layers of signal and supply wiring
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {[catch {
  set unrouted 0
  set high {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
      }
    } else {
      $decoder begin $wire
      while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
          lappend high [$net getName]
          break
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set layer [$via getTopLayer]
        } else {
          set layer [$box getTechLayer]
        }
        if {[$layer getRoutingLevel] > $top_level} {
          lappend high [$net getName]
          break
        }
      }
    }
  }
} message]} {
  finish "cannot read the wiring: $message"
}

set high [lsort -unique $high]
if {[dict get $options --unrouted]} {
  lappend results [list "signal nets without wires" $unrouted "" "skipped (--unrouted)"]
} else {
  result "signal nets without wires" $unrouted 0 [expr {$unrouted == 0}]
}
result "nets above $top_layer" [llength $high] 0 [expr {![llength $high]}]

if {[catch {
  if {$level eq "pcs_tile"} {
    set die [$block getDieArea]
    set die_center [expr {([microns [$die xMin]] + [microns [$die xMax]]) / 2}]

    # lanes in order along the south edge, with narrow channels
    set boxes {}
    for {set lane 0} {$lane < 8} {incr lane} {
      set inst [$block findInst u_lane$lane]
      if {$inst eq "NULL"} {
        finish "u_lane$lane is missing"
      }
      lappend boxes [$inst getBBox]
    }
    set widest 0.0
    set order_ok 1
    for {set lane 1} {$lane < 8} {incr lane} {
      set channel [microns [expr {[[lindex $boxes $lane] xMin] - [[lindex $boxes $lane-1] xMax]}]]
      set widest [expr {max($widest, $channel)}]
      if {$channel <= 0} {
        set order_ok 0
      }
    }
    set lowest [lsort -integer [lmap box $boxes {$box yMin}]]
    result "lanes west to east on one row" [expr {$order_ok ? "yes" : "no"}] "" [expr {$order_ok && [lindex $lowest 0] == [lindex $lowest end]}]
    result "widest channel" [format "%.2f um" $widest] "$max_channel um" [expr {$widest <= $max_channel}]

    # north edge groups from west to east, serdes pins under their lane
    proc edge_of {bterm} {
      set die [[ord::get_db_block] getDieArea]
      set box [$bterm getBBox]
      set distances [list north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
      return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    }
    set groups [list scan {^scan_(clk|mode|en|in|out)}]
    for {set port 0} {$port < 8} {incr port} {
      lappend groups lrx$port [format {^lrx_(valid|data)%d(\[|$)} $port]
    }
    lappend groups center {^core_(clk|rst_n)$}
    for {set port 0} {$port < 8} {incr port} {
      lappend groups ltx$port [format {^ltx_(valid|data|prim|ready)%d(\[|$)} $port]
    }
    lappend groups axi {^(s_axi_|cfg_clk$|cfg_rst_n$)}

    set spans {}
    set misplaced {}
    set grouped 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$bterm getName]
      set box [$bterm getBBox]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {[regexp {^(sd_rx_data|sd_tx_data|rx_clk|tx_clk|rx_rst_n|tx_rst_n)(\d)(\[|$)} $pin -> base lane]} {
        incr grouped
        set lane_box [lindex $boxes $lane]
        if {[edge_of $bterm] ne "south" || $x < [microns [$lane_box xMin]] || $x > [microns [$lane_box xMax]]} {
          lappend misplaced $pin
        }
        continue
      }
      set found ""
      foreach {group pattern} $groups {
        if {[regexp $pattern $pin]} {
          set found $group
          break
        }
      }
      if {$found eq "" || [edge_of $bterm] ne "north"} {
        lappend misplaced $pin
        continue
      }
      incr grouped
      if {[dict exists $spans $found]} {
        lassign [dict get $spans $found] low high sum count
        dict set spans $found [list [expr {min($low, $x)}] [expr {max($high, $x)}] [expr {$sum + $x}] [expr {$count + 1}]]
      } else {
        dict set spans $found [list $x $x $x 1]
      }
    }
    result "pins off their edge or lane" [llength $misplaced] 0 [expr {![llength $misplaced]}]
    if {[llength $misplaced]} {
      puts "misplaced: [lrange $misplaced 0 7]"
    }

    set previous ""
    set overlaps {}
    foreach {group pattern} $groups {
      if {![dict exists $spans $group]} {
        lappend overlaps "$group missing"
        continue
      }
      lassign [dict get $spans $group] low high
      if {$previous ne "" && $low <= [lindex [dict get $spans $previous] 1]} {
        lappend overlaps "$group before $previous"
      }
      set previous $group
    }
    result "north groups out of order" [llength $overlaps] 0 [expr {![llength $overlaps]}]
    if {[llength $overlaps]} {
      puts "order: [lrange $overlaps 0 7]"
    }
    if {[dict exists $spans center]} {
      lassign [dict get $spans center] low high sum count
      set offset [expr {abs($sum / $count - $die_center)}]
      result "core_clk and core_rst_n from the center" [format "%.2f um" $offset] "$center_tolerance um" [expr {$offset <= $center_tolerance}]
    }

    # sram signal pins on one edge in M4, and that edge facing the cells they connect to
    set srams 0
    set wrong {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "fakeram_32x46"} {
        continue
      }
      incr srams
      set box [$inst getBBox]
      set edges {}
      set layers {}
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
          continue
        }
        set pin_box [$iterm getBBox]
        set distances [list west [expr {[$pin_box xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin_box xMax]}] \
          south [expr {[$pin_box yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin_box yMax]}]]
        lappend edges [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
        foreach mpin [[$iterm getMTerm] getMPins] {
          foreach shape [$mpin getGeometry] {
            lappend layers [[$shape getTechLayer] getName]
          }
        }
        # the clock and other wide nets reach far beyond the bank, so only local nets place its logic
        if {[llength [[$iterm getNet] getITerms]] > 8} {
          continue
        }
        foreach other [[$iterm getNet] getITerms] {
          if {[$other getInst] ne $inst && ![[[$other getInst] getMaster] isBlock] && [[$other getInst] isPlaced]} {
            lassign [[$other getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
          }
        }
      }
      set edges [lsort -unique $edges]
      set layers [lsort -unique $layers]
      if {[llength $edges] != 1 || $layers ne "M4"} {
        lappend wrong "[$inst getName] pins on $edges in $layers"
        continue
      }
      if {!$count} {
        lappend wrong "[$inst getName] connects to no placed cell"
        continue
      }

      # the logic's centroid must lie on the pin side of the macro's centre line
      set offset_x [expr {$sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
      set offset_y [expr {$sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
      set toward [dict get [list west [expr {-$offset_x}] east $offset_x south [expr {-$offset_y}] north $offset_y] $edges]
      if {$toward <= 0} {
        lappend wrong "[$inst getName] faces $edges, away from its logic"
      }
    }
    result "SRAMs with pins away from their logic" "[llength $wrong] of $srams" 0 [expr {$srams == 12 && ![llength $wrong]}]
    if {[llength $wrong]} {
      puts "srams: [lrange $wrong 0 3]"
    }
  }
} message]} {
  finish "cannot measure the tile: $message"
}

puts "$name: $level, $db"
puts [format "%-42s %-18s %-12s %s" item measured limit result]
foreach row $results {
  puts [format "%-42s %-18s %-12s %s" {*}$row]
}
finish [lindex $problems 0]
