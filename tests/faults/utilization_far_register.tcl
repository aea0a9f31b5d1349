# deliberate bad input, a copy of the tile with one transmit port register of lane 5 moved 60 um south,
# away from the pins it serves
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set listing [open $::env(FAULT_REGISTERS)]
set moved ""
foreach line [split [string trim [read $listing]] "\n"] {
  regexp {^(\S+) (.*)$} $line -> group name
  if {$group eq "tx5"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [regsub -all {[][]+} $name _]]
    }
    if {$inst ne "NULL"} {
      set moved $inst
      break
    }
  }
}
close $listing
if {$moved eq ""} {
  error "no transmit port register of lane 5 in the layout"
}
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation $x [expr {$y - [ord::microns_to_dbu 60]}]
puts "moved [$moved getName] 60 um south"
write_db $::env(FAULT_OUT)
