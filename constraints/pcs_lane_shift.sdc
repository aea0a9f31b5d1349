create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# scan shift selects scan_clk at every clock root and opens every clock gate
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/pcs_lane_common.sdc

# ports
set scan [at_mean_arrival scan_clk]
set inputs [get_ports {core_rst_n ltx_valid ltx_data* ltx_prim ctl_lane_enable ctl_time* sd_rx_data* scan_in*}]
set_input_delay {*}$scan -max 3000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 3000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

# every register runs on scan_clk here, so the functional crossings are timed as ordinary paths
source constraints/pcs_lane_resets.sdc
