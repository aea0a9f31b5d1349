# the tile's shift-mode hold repair on the routed database: as in eco.tcl, with the transmit data
# ports held to a wider margin than the rest, because the full detailed route after the repair moved
# those port-to-skid paths by up to 12.8 ps, and a wider margin everywhere stalls on endpoints that
# setup squeezes
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PCS_DB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(PCS_SPEF)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/pcs_tile_shift.sdc

# scan_en is freed so that registers behind the clock gates are timed too
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# repair only: the transmit data ports' hold is taken as if their data came earlier by the extra margin;
# ltx_valid is left out, because its paths through the relay's valid logic have little setup to spare in
# func mode, which this session does not time
set_input_delay {*}[at_mean_arrival scan_clk] -min -$::env(PCS_ECO_PORT_MARGIN) [get_ports {ltx_data* ltx_prim*}]
set_propagated_clock [all_clocks]
proc slacks {} {
  return [format "setup %.1f ps, hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
utl::info FLW 952 "shift before: [slacks]"

set original {}
foreach inst [$block getInsts] {
  dict set original [$inst getName] 1
}
if {[catch {repair_timing -hold -hold_margin $::env(PCS_ECO_HOLD_MARGIN) -max_buffer_percent $::env(PCS_ECO_BUFFER_PERCENT) -verbose} message]} {
  utl::warn FLW 961 "Hold repair stopped: $message"
}
utl::info FLW 953 "shift after: [slacks]"

# only the new buffers move
set added {}
foreach inst [$block getInsts] {
  if {[dict exists $original [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend added $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $original [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
utl::info FLW 950 "shift ECO added [llength $added] cells."
orfs_write_db $::env(PCS_OUT)
