#!/bin/sh
# openroad takes no script arguments, so the shell hands them over in SCRIPT_ARGS \
exec env SCRIPT_ARGS="$*" openroad -no_init -no_splash -exit "$0"

set name pin_table
source [file join [file dirname [file normalize [info script]]] common.tcl]
set options [parse_options {--db build/pcs_tile/6_final.odb --out ""}]
require_files [dict get $options --db]
if {[dict get $options --out] eq ""} {
  finish "give --out"
}

proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

if {[catch {read_db [dict get $options --db]} message]} {
  finish "cannot read [dict get $options --db]: $message"
}
set block [ord::get_db_block]
set die [$block getDieArea]

# the nearest die edge
proc edge_of {box} {
  global die
  set distances [list north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
  return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}

set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set box [$bterm getBBox]
  if {![llength $layers]} {
    lappend rows [list unplaced [$bterm getName] - 0 0]
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend rows [list [edge_of $box] [$bterm getName] [join [lsort -unique $layers] ,] $x $y]
}

# north and south from west to east, east and west from south to north
set ordered {}
foreach edge {north east south west unplaced} {
  set along [expr {$edge in {north south} ? 3 : 4}]
  set across [expr {$along == 3 ? 4 : 3}]
  set on_edge [lsearch -all -inline -index 0 $rows $edge]
  lappend ordered {*}[lsort -integer -index $along [lsort -integer -index $across [lsort -dictionary -index 1 $on_edge]]]
}

file mkdir [file dirname [dict get $options --out]]
set handle [open [dict get $options --out] w]
puts $handle [format "die %s %s %s %s" [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
  if {[regexp {^u_lane\d$} $inst]} {
    set lane_box [[$block findInst $inst] getBBox]
    puts $handle [format "lane %s %s %s" $inst [microns [$lane_box xMin]] [microns [$lane_box xMax]]]
  }
}
puts $handle [format "%-6s %5s  %-20s %-6s %10s %10s" edge order pin layer "x (um)" "y (um)"]
set previous ""
foreach row $ordered {
  lassign $row edge pin layer x y
  set order [expr {$edge eq $previous ? $order + 1 : 1}]
  set previous $edge
  puts $handle [format "%-6s %5d  %-20s %-6s %10s %10s" $edge $order $pin $layer [microns $x] [microns $y]]
}
close $handle
puts "$name: [llength $ordered] signal pins of [$block getName] to [dict get $options --out]"
finish [expr {[llength $ordered] ? "" : "no signal pins"}]
