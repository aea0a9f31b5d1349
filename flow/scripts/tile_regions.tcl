# placement regions for cells that must stay beside a macro pin edge
# members are kept inside, and other cells may still use the area
set block [ord::get_db_block]
set core [$block getCoreArea]
set strip_bottom 0
for {set lane 0} {$lane < 8} {incr lane} {
  set strip_bottom [expr {max($strip_bottom, [[[$block findInst u_lane$lane] getBBox] yMax])}]
}

proc region {name x_low y_low x_high y_high members} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  foreach inst $members {
    $region addInst $inst
  }
  utl::info FLW 970 [format "Region %s: %d cells in %.1f to %.1f um by %.1f to %.1f um." $name [llength $members] \
    [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $x_high] [ord::dbu_to_microns $y_low] [ord::dbu_to_microns $y_high]]
}

# the cells on a macro's signal pins, clock and supplies left out
proc pin_cells {macro} {
  set cells {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $macro && ![[$inst getMaster] isBlock]} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  return [dict values $cells]
}

# sram pin cells, west of their own SRAM
# a cell on the pins of several SRAMs of a bank goes with the westmost, so it lies west of them all
set sram_reach [ord::microns_to_dbu 24]
set taken {}
for {set bank 0} {$bank < 4} {incr bank} {
  set west_edge ""
  for {set index 0} {$index < 3} {incr index} {
    set sram [$block findInst u_bank$bank.u_sram$index.u_macro]
    if {$sram eq "NULL"} {
      utl::error FLW 971 "u_bank$bank.u_sram$index.u_macro is missing."
    }
    if {[$sram getOrient] ne "R0"} {
      utl::error FLW 972 "[$sram getName] is [$sram getOrient], and its pin cells are held to the west."
    }
    set box [$sram getBBox]
    if {$west_edge eq ""} {
      set west_edge [expr {[$box xMin] - $sram_reach}]
    }
    set members {}
    foreach inst [pin_cells $sram] {
      if {![dict exists $taken [$inst getName]]} {
        dict set taken [$inst getName] 1
        lappend members $inst
      }
    }
    region sram_b${bank}_$index $west_edge $strip_bottom [$box xMin] [$core yMax] $members
    set west_edge [$box xMax]
  }
}

# the transmit relay's registers that drive a lane sit above that lane, so the lane's inputs are short
# wires and the relay's long run across the strip is register to register
proc driving_register {iterm} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}

set relay_height [ord::microns_to_dbu 16]
set relay_inset [ord::microns_to_dbu 2]
for {set lane 0} {$lane < 8} {incr lane} {
  set inst [$block findInst u_lane$lane]
  set registers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || ![string match ltx_* [[$iterm getMTerm] getName]]} {
      continue
    }
    set register [driving_register $iterm]
    if {$register ne "" && [string match u_tx_relay$lane.* [$register getName]]} {
      dict set registers [$register getName] $register
    }
  }
  if {[dict size $registers] < 34} {
    utl::error FLW 973 "u_lane$lane: [dict size $registers] relay registers drive its transmit inputs, 34 expected."
  }
  set box [$inst getBBox]
  region relay$lane [expr {[$box xMin] + $relay_inset}] $strip_bottom [expr {[$box xMax] - $relay_inset}] \
    [expr {$strip_bottom + $relay_height}] [dict values $registers]
}
