# tile geometry in microns, from the lane's abstract and the strip height
# lanes stand on a band of rows for the serdes port buffers, with 8 um channels between them
proc tile_plan {strip} {
  set lane [[ord::get_db] findMaster pcs_lane]
  set lane_width [ord::dbu_to_microns [$lane getWidth]]
  set lane_height [ord::dbu_to_microns [$lane getHeight]]
  set sram [[ord::get_db] findMaster fakeram_32x46]
  set sram_width [ord::dbu_to_microns [$sram getWidth]]
  set sram_height [ord::dbu_to_microns [$sram getHeight]]

  set row 0.27
  set margin 1.08
  set channel 8.0
  set band [expr {20 * $row}]
  set side 2.16

  set lanes_x [expr {$margin + $side}]
  set lanes_y [expr {$margin + $band}]
  set lanes_top [expr {$lanes_y + $lane_height}]
  set strip [expr {ceil($strip / $row) * $row}]
  set width [expr {2 * ($margin + $side) + 8 * $lane_width + 7 * $channel}]
  set height [expr {$lanes_top + $strip + $margin}]

  dict set plan die [list 0 0 $width $height]
  dict set plan core [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
  dict set plan strip [list $lanes_top [expr {$height - $margin}]]
  dict set plan lane_size [list $lane_width $lane_height]

  for {set index 0} {$index < 8} {incr index} {
    set x [expr {round(($lanes_x + $index * ($lane_width + $channel)) / 0.048) * 0.048}]
    dict set plan lanes $index [list $x $lanes_y]
  }

  # bank k is centred over the channel between lanes 2k and 2k+1, 40% up the strip
  # every SRAM faces west, towards the logic of its bank
  set gap 6.0
  set sram_y [expr {$lanes_top + 0.4 * ($strip - $sram_height)}]
  for {set bank 0} {$bank < 4} {incr bank} {
    set center [expr {$lanes_x + (2 * $bank + 1) * $lane_width + (2 * $bank + 0.5) * $channel}]
    dict set plan srams $bank 0 [list [expr {$center - $gap / 2 - $sram_width}] $sram_y R0]
    dict set plan srams $bank 1 [list [expr {$center + $gap / 2}] $sram_y R0]
    dict set plan srams $bank 2 [list [expr {$center + 1.5 * $gap + $sram_width}] $sram_y R0]
  }
  return $plan
}

# every macro inside the core, on the row grid and clear of the others
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [ord::microns_to_dbu 0.27]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 943 "[$inst getName] lies outside the core."
    }
    lassign [$inst getLocation] x y
    if {($y - [$core yMin]) % $row} {
      utl::error FLW 944 "[$inst getName] is off the row grid."
    }
    foreach other $macros {
      set near [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
        utl::error FLW 945 "[$inst getName] overlaps [$other getName]."
      }
    }
  }
  return [llength $macros]
}
