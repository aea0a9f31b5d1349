# lane views for the tile, one corner a session
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PCS_DB)
set corner $::env(CORNERS)

# no input drivers, because the lane's own clock port driver would be counted into every arc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/pcs_lane_func.sdc

# one view serves both modes, since scan_clk reaches every register through the clock muxes
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_propagated_clock [all_clocks]

# the built tree's parasitics: extracted from the routed lane, estimated before it is routed
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(PCS_SPEF)]} {
  read_spef $::env(PCS_SPEF)
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name pcs_lane_$corner -cell_name pcs_lane $::env(PCS_OUT)/pcs_lane_$corner.lib
if {$corner eq "slow" && [info exists ::env(PCS_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(PCS_LEF)

  # the blockage of each layer is the whole die, not the extent of what the database holds, which moved
  # 11 nm between the tree stage and the routed lane; pins and size come from the floorplan, so the
  # abstract that the tile is placed against equals the routed lane's by construction
  set die [[ord::get_db_block] getDieArea]
  set whole [format "RECT %s %s %s %s ;" {*}[lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    string trimright [string trimright [format "%.3f" [ord::dbu_to_microns $v]] 0] .}]]
  set handle [open $::env(PCS_LEF)]
  set lines [split [read $handle] "\n"]
  close $handle
  set inside 0
  set out {}
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set inside 1
    } elseif {$inside && [string trim $line] eq "END"} {
      set inside 0
    } elseif {$inside && [regexp {^(\s*)RECT\s} $line -> indent]} {
      set line "$indent$whole"
    }
    lappend out $line
  }
  set handle [open $::env(PCS_LEF) w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
}
