set failures 0

proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts "pass  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc edge_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  set distances [list \
    north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
  return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}

proc pin_x {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc physical {master} {
  return [expr {[string match TAPCELL* [$master getName]] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}}]
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# utilization at the floorplan, then nothing more to hold there
if {$::env(CHECK_STAGE) eq "floorplan"} {
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cell_area 0
  set macro_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![physical $master]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  set target $::env(CHECK_UTILIZATION)
  if {$target eq ""} {
    puts [format "note  utilization: %.1f%% of the free core area, no target at this level" $utilization]
  } else {
    verdict utilization [expr {abs($utilization - $target) <= 1.0}] \
      [format "%.1f%% of the free core area at the floorplan, target %s%%" $utilization $target]
  }
  exit [expr {$failures > 0}]
}

set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]

# routing layers: settings, pins and supply pins stay at or under the level's top layer
set top_layer [[[ord::get_db] getTech] findLayer $::env(CHECK_MAX_LAYER)]
verdict routing_layers [expr {$::env(CHECK_MAX_LAYER) eq $::env(CHECK_EXPECTED_LAYER)}] \
  "MAX_ROUTING_LAYER is $::env(CHECK_MAX_LAYER), planned $::env(CHECK_EXPECTED_LAYER)"
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
        lappend high [$bterm getName]
      }
    }
  }
}
verdict pin_layers [expr {![llength $high]}] "[llength $high] pins above $::env(CHECK_MAX_LAYER) [lrange $high 0 3]"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict supply_pins [expr {$supply_layers eq [list $::env(CHECK_EXPECTED_LAYER)]}] "supply pins on [join $supply_layers {, }]"

# pin sides and the clock pins' places
proc expect_edge {names edge} {
  set wrong {}
  foreach name $names {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [edge_of $bterm] ne $edge} {
      lappend wrong $name
    }
  }
  verdict pins_$edge [expr {![llength $wrong]}] "[llength $names] pins expected, [llength $wrong] elsewhere [lrange $wrong 0 3]"
}

set north {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(sd_(rx|tx)_data|rx_clk|tx_clk|rx_rst_n|tx_rst_n)} $name]} {
    lappend south $name
  } else {
    lappend north $name
  }
}
expect_edge $north north
expect_edge $south south

set offset [expr {abs([pin_x core_clk] - $width / 2)}]
verdict core_clk_place [expr {$offset <= 1.0}] [format "core_clk %.2f um from the north center" $offset]

if {$::env(CHECK_LEVEL) eq "pcs_lane"} {
  foreach clock {rx_clk tx_clk} quadrant {0.25 0.75} {
    set offset [expr {abs([pin_x $clock] - $width * $quadrant)}]
    verdict ${clock}_place [expr {$offset <= 2.0}] [format "%s %.2f um from the middle of its quadrant" $clock $offset]
  }
} else {
  # each lane's serdes pins lie under the lane
  set astray {}
  for {set lane 0} {$lane < 8} {incr lane} {
    set box [[$block findInst u_lane$lane] getBBox]
    foreach bterm [$block getBTerms] {
      if {[regexp "^(sd_rx_data$lane|sd_tx_data$lane|rx_clk$lane|tx_clk$lane|rx_rst_n$lane|tx_rst_n$lane)(\\\[|$)" [$bterm getName]]} {
        set x [pin_x [$bterm getName]]
        if {$x < [microns [$box xMin]] || $x > [microns [$box xMax]]} {
          lappend astray [$bterm getName]
        }
      }
    }
  }
  verdict serdes_under_lanes [expr {![llength $astray]}] "[llength $astray] serdes pins outside their lane's span [lrange $astray 0 3]"

  # lanes in order on the south edge with 8 um channels
  set previous ""
  set spacing {}
  for {set lane 0} {$lane < 8} {incr lane} {
    set box [[$block findInst u_lane$lane] getBBox]
    if {$previous ne ""} {
      lappend spacing [format %.2f [microns [expr {[$box xMin] - [$previous xMax]}]]]
    }
    set previous $box
  }
  set off [lmap gap $spacing {expr {abs($gap - 8.0) > 0.05 ? $gap : [continue]}}]
  verdict lane_channels [expr {[llength $spacing] == 7 && ![llength $off]}] "channels of [lsort -unique $spacing] um, 8 um planned"

  # sram orientation: the cells on each SRAM's local nets lie on its pin side
  set wrong {}
  set srams 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_32x46"} {
      continue
    }
    incr srams
    set box [$inst getBBox]
    set edges {}
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
        continue
      }
      set pin [$iterm getBBox]
      lappend edges [lindex [lsort -integer -stride 2 -index 1 [list west [expr {[$pin xMin] - [$box xMin]}] \
        east [expr {[$box xMax] - [$pin xMax]}] south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]] 0]
      if {[llength [$net getITerms]] > 8} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell ne $inst && ![[$cell getMaster] isBlock] && [$cell isPlaced]} {
          lassign [$cell getLocation] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
    }
    set edges [lsort -unique $edges]
    if {[llength $edges] != 1 || !$count} {
      lappend wrong "[$inst getName] pins on $edges, $count placed cells"
      continue
    }
    set offset_x [expr {$sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
    set offset_y [expr {$sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
    if {[dict get [list west [expr {-$offset_x}] east $offset_x south [expr {-$offset_y}] north $offset_y] $edges] <= 0} {
      lappend wrong "[$inst getName] faces $edges"
    }
  }
  verdict sram_orientation [expr {$srams == 12 && ![llength $wrong]}] "$srams SRAMs, [llength $wrong] facing away [lrange $wrong 0 1]"
}

# keep-outs: no cell in a channel between lanes or within a micron of a macro
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set keep_outs {}
set margin [ord::microns_to_dbu 1.0]
foreach macro $macros {
  set box [$macro getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
if {$::env(CHECK_LEVEL) eq "pcs_tile"} {
  for {set lane 0} {$lane < 7} {incr lane} {
    set left [[$block findInst u_lane$lane] getBBox]
    set right [[$block findInst u_lane[expr {$lane + 1}]] getBBox]
    lappend keep_outs [list [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
  }
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach area $keep_outs {
    lassign $area x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict keep_outs [expr {![llength $intruders]}] \
  "[llength $keep_outs] keep-out areas around [llength $macros] macros and between lanes, [llength $intruders] cells inside [lrange $intruders 0 3]"

# scan flops present and stitched, reset synchronizers left out
set scan 0
set unstitched 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan
    foreach pin {SI SE} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        incr unstitched
      }
    }
  } elseif {[string match DFFHQN* $master] && ![regexp {(assert|release)_stage} [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
verdict scan_flops [expr {$scan > 0 && ![llength $plain]}] "$scan scan flops, [llength $plain] plain flops outside reset synchronizers"
verdict scan_stitched [expr {$scan > 0 && !$unstitched}] "$unstitched scan pins unconnected"

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
