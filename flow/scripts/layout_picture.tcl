# placement picture, each cell coloured by the unit of its nearest named register
read_db $::env(PCS_DB)
set block [ord::get_db_block]

# units of the registers, by their first name component
set unit_of {}
set frontier {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]] && [regexp {^(u_[A-Za-z]+[A-Za-z_]*?)(\d*)\.} $name -> unit index]} {
    dict set unit_of $inst $unit$index
    lappend frontier $inst
  }
}

# the rest take a unit from their nets, breadth first, skipping clock and wide nets
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    set unit [dict get $unit_of $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {![dict exists $unit_of $neighbour]} {
          dict set unit_of $neighbour $unit
          lappend next $neighbour
        }
      }
    }
  }
  set frontier $next
}

set die [$block getDieArea]
set dump [open $::env(PCS_PICTURE).txt w]
puts $dump "die [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  set unit [expr {[dict exists $unit_of $inst] ? [dict get $unit_of $inst] : "-"}]
  puts $dump "$kind $unit [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  puts $dump "pin - [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}
close $dump
exec python3 $::env(PROJECT_DIR)/flow/scripts/layout_picture.py $::env(PCS_PICTURE).txt $::env(PCS_PICTURE)
