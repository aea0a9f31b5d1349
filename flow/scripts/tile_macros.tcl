# lanes and SRAMs, placed after the tie cells so that no tie lands on an SRAM pin
source $::env(PROJECT_DIR)/flow/scripts/tile_plan.tcl
source $::env(TILE_STRIP)

set block [ord::get_db_block]
set plan [tile_plan $strip_height]
lassign [dict get $plan lane_size] lane_width lane_height

# x on the M5 track pitch, so that the lanes' pins meet the tile's tracks, and y on the row grid
proc fix {inst x y orient} {
  set core [[ord::get_db_block] getCoreArea]
  set track [ord::microns_to_dbu 0.048]
  set row [ord::microns_to_dbu 0.27]
  set x [expr {round([ord::microns_to_dbu $x] / double($track)) * $track}]
  set y [expr {[$core yMin] + round(([ord::microns_to_dbu $y] - [$core yMin]) / double($row)) * $row}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# an SRAM's 24 nm M4 pins must be centred on the M4 tracks, or the router finds no way into some of them,
# so it moves to the nearest row that puts them there
proc on_track {inst} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$grid getGridPatternY 0] origin count step
  set row [ord::microns_to_dbu 0.27]
  set pin [[$inst findITerm clk] getBBox]
  lassign [$inst getLocation] x y
  set offset [expr {([$pin yMin] + [$pin yMax]) / 2 - $y}]
  for {set rows 0} {$rows < 8} {incr rows} {
    foreach candidate [list [expr {$y + $rows * $row}] [expr {$y - $rows * $row}]] {
      if {($candidate + $offset - $origin) % $step == 0} {
        $inst setPlacementStatus PLACED
        $inst setLocation $x $candidate
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  utl::error FLW 947 "[$inst getName] has no row within eight that puts its pins on the M4 tracks."
}

# lanes in order along the south edge
dict for {index place} [dict get $plan lanes] {
  set lane [$block findInst u_lane$index]
  if {$lane eq "NULL"} {
    utl::error FLW 941 "u_lane$index is missing."
  }
  fix $lane {*}$place R0
}

# SRAMs of each bank
dict for {bank row} [dict get $plan srams] {
  dict for {index place} $row {
    set sram [$block findInst u_bank$bank.u_sram$index.u_macro]
    if {$sram eq "NULL"} {
      utl::error FLW 942 "u_bank$bank.u_sram$index.u_macro is missing."
    }
    fix $sram {*}$place
    on_track $sram
  }
}

# the tie cells came placed beside loads that had no place yet, so they go back to the placer
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

utl::info FLW 946 "Placed [check_macros] macros."

