# implementation only: the functional constraints with scan left free, so that one repair pass
# also fixes hold on the shift paths that only scan_clk times
# the crossings' hold exceptions then name the functional clocks only (pcs_lane_crossings.sdc)
set ::pcs_flow_constraints 1
source constraints/pcs_lane_func.sdc

# scan_mode and scan_en are released, so both clocks reach every register through the clock muxes
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# the clock muxes pass either scan_clk or the functional clocks, never both at once
set_clock_groups -physically_exclusive -group scan_clk -group {core_clk rx_clk tx_clk}

# shift mode's port budgets against scan_clk as well, so that the hold repair after the tree and at
# global route also holds the port paths of shift mode, and the routed lane needs no repair of its own
set scan [at_mean_arrival scan_clk]
set inputs [get_ports {core_rst_n ltx_valid ltx_data* ltx_prim ctl_lane_enable ctl_time* sd_rx_data* scan_in*}]
set_input_delay {*}$scan -max 3000 -add_delay $inputs
set_input_delay {*}$scan -min 0 -add_delay $inputs
set_output_delay {*}$scan -max 3000 -add_delay [all_outputs]
set_output_delay {*}$scan -min 0 -add_delay [all_outputs]
