# pins on the north and south edges, on M5 tracks
proc edge_pins {edge names start pitch} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set top [ord::dbu_to_microns [$die yMax]]

  set y [expr {$edge eq "north" ? $top : 0}]
  set x $start
  foreach name $names {
    set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return $x
}

# a bus's bits from high to low
proc bus_pins {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^$name\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    return [list $name]
  }
  return [lmap bit [lsort -integer -decreasing -index 0 $bits] {lindex $bit 1}]
}

proc group_pins {names} {
  set pins {}
  foreach name $names {
    lappend pins {*}[bus_pins $name]
  }
  return $pins
}
