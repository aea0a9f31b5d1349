# registers placed by script before global placement, which takes them as fixed; post_global_place.tcl
# frees them again, so that the detailed placer legalises them where they stand:
# - the transmit ports' registers (each relay's first station, its group count and its ready) and the
#   receive ports' output registers, in rows beside their own pins on the north edge, so that the
#   port paths are short wires and those registers share leaves of the clock tree
# - each relay's lane-side registers in rows just above the lane pins that they drive, so that the
#   relay's run across the strip is register to register
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [ord::microns_to_dbu 0.27]
set site_width [ord::microns_to_dbu 0.054]

# flip-flops only: clock gates and lockup latches stay with the placer
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && [regexp {^(DFF|SDF)} [$master getName]]}]
}

# registers reached from a net through at most `depth` combinational cells
proc fanout_registers {net depth} {
  set found {}
  set seen {}
  set front [list $net]
  for {set level 0} {$level <= $depth && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} {
          continue
        }
        dict set seen [$inst getName] 1
        if {[is_register $inst]} {
          dict set found [$inst getName] $inst
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set front $next
  }
  return [dict values $found]
}

# the register that drives a net through buffers and inverters alone
proc driving_register {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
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
    if {[is_register $inst]} {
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
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc port_x {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# registers in rows from row_y on, towards `step` (one row height down or up), each row at most
# `width` wide and centred on `center`, in the order of their targets' x
proc pack {registers center width row_y step} {
  set block [ord::get_db_block]
  set site [ord::microns_to_dbu 0.054]
  set gap [expr {2 * $site}]
  set ordered [lsort -integer -index 1 $registers]
  set rows {}
  set current {}
  set used 0
  foreach entry $ordered {
    set inst [lindex $entry 0]
    set cell [expr {[[$inst getMaster] getWidth] + $gap}]
    if {$used + $cell > $width && [llength $current]} {
      lappend rows [list $used $current]
      set current {}
      set used 0
    }
    lappend current $inst
    incr used $cell
  }
  if {[llength $current]} {
    lappend rows [list $used $current]
  }
  set y $row_y
  foreach row $rows {
    lassign $row used members
    set x [expr {$center - $used / 2}]
    set x [expr {$x - ($x % $site)}]
    # each cell takes its row's orientation, or its supply pins miss the rails
    if {![dict exists $::row_orients $y]} {
      utl::error FLW 982 "No row starts at y [ord::dbu_to_microns $y] um for the placed registers."
    }
    foreach inst $members {
      $inst setOrient [dict get $::row_orients $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [expr {[[$inst getMaster] getWidth] + $gap}]
    }
    incr y $step
  }
  return [llength $rows]
}

proc span_center {xs} {
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  return [list [expr {($low + $high) / 2}] [expr {$high - $low}]]
}

# each row's orientation by its y
set ::row_orients {}
foreach row [$block getRows] {
  dict set ::row_orients [[$row getBBox] yMin] [$row getOrient]
}

# the top row of the core, and the first row above the lanes
set top_row [expr {[$core yMin] + (([$core yMax] - [$core yMin]) / $row_height - 1) * $row_height}]
set lanes_top 0
for {set lane 0} {$lane < 8} {incr lane} {
  set lanes_top [expr {max($lanes_top, [[[$block findInst u_lane$lane] getBBox] yMax])}]
}
set above_lanes [expr {[$core yMin] + int(ceil(($lanes_top + [ord::microns_to_dbu 2.0] - [$core yMin]) / double($row_height))) * $row_height}]

set placed {}
set minimum_width [ord::microns_to_dbu 24]
for {set lane 0} {$lane < 8} {incr lane} {
  # transmit port registers of this lane's relay, beside the lane's transmit pins
  set entries {}
  set xs {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp "^ltx_(valid|data|prim|ready)${lane}(\\\[|\$)" $name]} {
      continue
    }
    lappend xs [port_x $bterm]
    if {[$bterm getIoType] eq "OUTPUT"} {
      set registers [list [driving_register [$bterm getNet]]]
    } else {
      set registers [fanout_registers [$bterm getNet] 4]
    }
    foreach inst $registers {
      if {$inst ne "" && [string match u_tx_relay$lane.* [$inst getName]] && ![dict exists $placed [$inst getName]]} {
        dict set placed [$inst getName] tx$lane
        lappend entries [list $inst [port_x $bterm]]
      }
    }
  }
  if {[llength $entries] < 68} {
    utl::warn FLW 975 "u_tx_relay$lane: [llength $entries] registers at its transmit port, 68 or more expected."
  }
  lassign [span_center $xs] center span
  set rows [pack $entries $center [expr {max($span, $minimum_width)}] $top_row -$row_height]
  utl::info FLW 976 "Transmit port $lane: [llength $entries] registers in $rows rows beside their pins."

  # receive port output registers, beside the receive pins
  set entries {}
  set xs {}
  foreach bterm [$block getBTerms] {
    if {![regexp "^lrx_(valid|data)${lane}(\\\[|\$)" [$bterm getName]]} {
      continue
    }
    lappend xs [port_x $bterm]
    set inst [driving_register [$bterm getNet]]
    if {$inst ne "" && ![dict exists $placed [$inst getName]]} {
      dict set placed [$inst getName] rx$lane
      lappend entries [list $inst [port_x $bterm]]
    }
  }
  if {[llength $entries] != 131} {
    utl::warn FLW 977 "Receive port $lane: [llength $entries] registers drive its 131 pins."
  }
  lassign [span_center $xs] center span
  set rows [pack $entries $center [expr {max($span, $minimum_width)}] $top_row -$row_height]
  utl::info FLW 978 "Receive port $lane: [llength $entries] registers in $rows rows beside their pins."

  # the relay's lane-side registers, above the lane pins that they drive
  set inst [$block findInst u_lane$lane]
  set entries {}
  set xs {}
  set drivers {}
  set at_port 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || ![string match ltx_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set register [driving_register [$iterm getNet]]
    if {$register eq "" || ![string match u_tx_relay$lane.* [$register getName]] || [dict exists $drivers [$register getName]]} {
      continue
    }
    dict set drivers [$register getName] 1
    if {[dict exists $placed [$register getName]]} {
      # a relay of one station: its registers at the port drive the lane too, and stay at the port
      incr at_port
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend xs $x
    dict set placed [$register getName] lane$lane
    lappend entries [list $register $x]
  }
  if {[dict size $drivers] < 34} {
    utl::warn FLW 973 "u_lane$lane: [dict size $drivers] relay registers drive its transmit inputs, 34 expected."
  }
  set rows 0
  if {[llength $entries]} {
    lassign [span_center $xs] center span
    set rows [pack $entries $center [expr {max($span, $minimum_width)}] $above_lanes $row_height]
  }
  utl::info FLW 979 "Lane $lane: [llength $entries] relay registers in $rows rows above its transmit pins, $at_port at the port."
}

# the list that post_global_place.tcl frees and the utilization check reads
set listing [open $::env(PCS_PLACED_REGISTERS) w]
dict for {name group} $placed {
  puts $listing "$group $name"
}
close $listing
utl::info FLW 974 "[dict size $placed] registers placed beside their pins."
