#!/bin/sh
# openroad takes no script arguments, so the shell hands them over in SCRIPT_ARGS \
exec env SCRIPT_ARGS="$*" openroad -no_init -no_splash -exit "$0"

# usage: scripts/utilization.tcl --level pcs_lane|pcs_tile [--db FINAL_DB] [--floorplan FLOORPLAN_DB] [--registers LIST] [--unrouted]
set name utilization
set max_channel 10.0
set center_tolerance 5.0
# how far a register that the floorplan placed beside its pins may end up from their span, in um
set register_reach 20.0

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

set options {--level pcs_lane --db "" --floorplan "" --registers "" --unrouted 0}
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

    # where the cells on each SRAM's signal pins ended up: the farthest from its SRAM's pin edge, reported
    # and not bounded, since nothing in the flow holds them
    set farthest 0
    set farthest_cell ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "fakeram_32x46"} {
        continue
      }
      set box [$inst getBBox]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} || [$net getSigType] eq "CLOCK"} {
          continue
        }
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {$cell eq $inst || [[$cell getMaster] isBlock]} {
            continue
          }
          set cell_box [$cell getBBox]
          set distance [expr {abs([$cell_box xMin] - [$box xMin]) + max(0, [$box yMin] - [$cell_box yMin], [$cell_box yMin] - [$box yMax])}]
          if {$distance > $farthest} {
            set farthest $distance
            set farthest_cell "[$cell getName] on [$inst getName]"
          }
        }
      }
    }
    result "SRAM pin cells, farthest from the pin edge" [format "%.1f um" [microns $farthest]] "reported" 1
    puts "farthest SRAM pin cell: $farthest_cell"

    # registers that the floorplan placed beside their pins (the flow's list of them): the farthest of
    # each group from the span of the pins that it serves, where the transmit and receive port groups
    # serve the tile's pins on the north edge, and each relay's lane-side group the lane's transmit pins
    set listing [dict get $options --registers]
    if {$listing eq ""} {
      set listing build/pcs_tile/placed_registers.txt
    }
    if {![file isfile $listing]} {
      error "the list of placed registers $listing is missing"
    }
    set spans {}
    foreach bterm [$block getBTerms] {
      set pin_name [$bterm getName]
      if {[regexp {^ltx_[a-z]+([0-7])} $pin_name -> lane]} {
        set group tx$lane
      } elseif {[regexp {^lrx_[a-z]+([0-7])} $pin_name -> lane]} {
        set group rx$lane
      } else {
        continue
      }
      set box [$bterm getBBox]
      dict lappend spans $group [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
    for {set lane 0} {$lane < 8} {incr lane} {
      set lane_inst [$block findInst u_lane$lane]
      if {$lane_inst eq "NULL"} {
        error "u_lane$lane is missing"
      }
      foreach iterm [$lane_inst getITerms] {
        if {[string match ltx_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
          set box [$iterm getBBox]
          dict lappend spans lane$lane [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
    set worst {}
    set counts {}
    set handle [open $listing]
    set entries [split [string trim [read $handle]] "\n"]
    close $handle
    foreach entry $entries {
      # names hold backslashes before their brackets, so the line is split by pattern, not as a list
      regexp {^(\S+) (.*)$} $entry -> group register
      set inst [$block findInst $register]
      if {$inst eq "NULL"} {
        # the extraction renames cells whose names hold an unescaped inner index
        set inst [$block findInst [regsub -all {[][]+} $register _]]
      }
      if {$inst eq "NULL" || ![dict exists $spans $group]} {
        error "placed register $register ($group) is missing from the layout"
      }
      set boxes [dict get $spans $group]
      set low_x [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]]
      set high_x [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 1}]]
      set low_y [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 2}]]
      set high_y [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]]
      set box [$inst getBBox]
      set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distance [expr {max(0, $low_x - $center_x, $center_x - $high_x) + max(0, $low_y - $center_y, $center_y - $high_y)}]
      set kind [string map {0 "" 1 "" 2 "" 3 "" 4 "" 5 "" 6 "" 7 ""} $group]
      dict incr counts $kind
      if {![dict exists $worst $kind] || $distance > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $distance $register]
      }
    }
    # the counts that the floorplan places: 70 transmit and 131 receive port registers a lane, and 34
    # lane-side registers for each of the four relays of two stations, plus one for each relay of one
    # station, whose port registers also drive its lane
    foreach kind {tx rx lane} label {"transmit port registers" "receive port registers" "relay lane-side registers"} minimum {560 1048 140} {
      if {![dict exists $worst $kind]} {
        result "$label, farthest from their pins" "none listed" "$register_reach um" 0
        continue
      }
      lassign [dict get $worst $kind] distance register
      set count [dict get $counts $kind]
      result "$label, farthest from their pins" [format "%.1f um (%d)" [microns $distance] $count] "$register_reach um" \
        [expr {[microns $distance] <= $register_reach && $count >= $minimum}]
      puts "farthest of the $label: $register"
    }
  }
} message]} {
  finish "cannot measure the tile: $message"
}

puts "$name: $level, $db"
puts [format "%-50s %-18s %-12s %s" item measured limit result]
foreach row $results {
  puts [format "%-50s %-18s %-12s %s" {*}$row]
}
finish [lindex $problems 0]
