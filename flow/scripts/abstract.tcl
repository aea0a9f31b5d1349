# lane views for the tile, one corner a session
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PCS_DB)
set corner $::env(CORNERS)

# no input drivers, because the lane's own clock port driver would be counted into every arc
proc set_driving_cell {args} {}
read_sdc $::env(PROJECT_DIR)/constraints/pcs_lane_func.sdc

# one view serves both modes, since scan_clk reaches every register through the clock muxes
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# the placed lane has no tree yet, so its planned insertion stands in
set_clock_latency 250 [get_clocks core_clk]
set_clock_latency 350 [get_clocks {rx_clk tx_clk}]
set_clock_latency 300 [get_clocks scan_clk]

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name pcs_lane_$corner -cell_name pcs_lane $::env(PCS_OUT)/pcs_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(PCS_OUT)/pcs_lane.lef
}
