# strip height from the worst cut of a trial placement on the planned 50 um strip
source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc
source $::env(PROJECT_DIR)/flow/scripts/tile_plan.tcl

set trial 50.0
set trial_file $::env(OBJECTS_DIR)/strip_trial.tcl
set file [open $trial_file w]
puts $file "set strip_height $trial"
close $file
set ::env(TILE_STRIP) $trial_file

set plan [tile_plan $trial]
initialize_floorplan -die_area [dict get $plan die] -core_area [dict get $plan core] -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
source $::env(PROJECT_DIR)/flow/scripts/tile_pins.tcl
source $::env(PROJECT_DIR)/flow/scripts/tile_macros.tcl
global_placement -density 0.6 -overflow 0.2

# nets that reach the strip, by their span
set block [ord::get_db_block]
lassign [dict get $plan strip] strip_bottom strip_top
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  set top 0
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [ord::dbu_to_microns [$box xCenter]]
    set top [expr {max($top, [ord::dbu_to_microns [$box yMax]])}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [ord::dbu_to_microns [$box xMin]]
    set top [expr {max($top, [ord::dbu_to_microns [$box yMax]])}]
  }
  if {[llength $xs] > 1 && $top >= $strip_bottom - 1.0} {
    lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  }
}

# horizontal capacity at 55% of the M4 and M6 tracks, M4 lost where a cut crosses an SRAM
set m4 [expr {0.55 / 0.048}]
set m6 [expr {0.55 / 0.064}]
set sram_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_32x46] getHeight]]
set sram_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_32x46"} {
    set box [$inst getBBox]
    lappend sram_spans [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
}

lassign [dict get $plan die] die_x die_y width height
set worst_height 0
set worst_x 0
set worst_count 0
for {set x 2.0} {$x < $width - 2.0} {set x [expr {$x + 1.0}]} {
  set count 0
  foreach span $spans {
    if {[lindex $span 0] < $x && $x < [lindex $span 1]} {
      incr count
    }
  }
  set blocked 0
  foreach span $sram_spans {
    if {[lindex $span 0] <= $x && $x <= [lindex $span 1]} {
      set blocked $sram_height
    }
  }
  set needed [expr {($count + $m4 * $blocked) / ($m4 + $m6)}]
  if {$needed > $worst_height} {
    set worst_height $needed
    set worst_x $x
    set worst_count $count
  }
}

# room for the halo under the strip and for the cells, whichever needs more
set cell_area 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set cell_height [expr {$cell_area / 0.5 / ($width - 4.0)}]
set strip [expr {max($worst_height, $cell_height) + 2.0}]

set file [open $::env(TILE_STRIP_OUT) w]
puts $file [format "# worst cut: %d wires at x = %.0f um, trial strip %.1f um, cells alone need %.1f um" \
  $worst_count $worst_x $trial $cell_height]
puts $file [format "set strip_height %.2f" $strip]
close $file
utl::info FLW 950 [format "Worst cut %d wires at x = %.0f um, strip %.2f um." $worst_count $worst_x $strip]
