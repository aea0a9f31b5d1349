# picture of the ECO tile: the cells that it added, and where the cells that it removed stood
read_db $::env(PCS_DB)
set block [ord::get_db_block]
set original {}
set handle [open $::env(PCS_ECO_ORIGINAL)]
foreach name [split [read $handle] "\n"] {
  dict set original $name 1
}
close $handle
set die [$block getDieArea]
set dump [open $::env(PCS_PICTURE).txt w]
puts $dump "die [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"
proc box_line {kind unit box} {
  return "$kind $unit [join [lmap value $box {ord::dbu_to_microns $value}]]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$inst getName]] || [string match TAP* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$master isBlock]} {
    puts $dump [box_line macro - $corners]
  } elseif {[dict exists $original [$inst getName]]} {
    puts $dump [box_line cell - $corners]
  } else {
    puts $dump [box_line cell added $corners]
  }
}
set handle [open $::env(PCS_ECO_REMOVED)]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] == 5} {
    puts $dump [box_line cell removed [lrange $line 1 4]]
  }
}
close $handle
close $dump
exec python3 $::env(PROJECT_DIR)/flow/scripts/layout_picture.py $::env(PCS_PICTURE).txt $::env(PCS_PICTURE)
