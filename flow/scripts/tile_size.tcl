# die and core from the strip height that the worst cut needs
source $::env(PROJECT_DIR)/flow/scripts/tile_plan.tcl
source $::env(TILE_STRIP)

set plan [tile_plan $strip_height]
set ::env(DIE_AREA) [dict get $plan die]
set ::env(CORE_AREA) [dict get $plan core]
utl::info FLW 940 "Tile die $::env(DIE_AREA) um for a strip of $strip_height um."
