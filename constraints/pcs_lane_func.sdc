# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name rx_clk -period 1333.2 [get_ports rx_clk]
create_clock -name tx_clk -period 1333.3 [get_ports tx_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks {rx_clk tx_clk}]
set_clock_uncertainty -hold 10 [get_clocks {rx_clk tx_clk}]

# scan is off in functional mode, so every clock mux passes its functional clock
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/pcs_lane_common.sdc

# core ports toward the top, whose registers sit beside the lane
set core [at_mean_arrival core_clk]
set input_budget 600
set output_budget 700
set core_inputs [get_ports {core_rst_n ltx_valid ltx_data* ltx_prim ctl_lane_enable ctl_time*}]
set core_outputs [get_ports {ltx_ready rxp_* rxs_* sts_*}]

set_input_delay {*}$core -max $input_budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $output_budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# serdes ports against the pin
set_input_delay -clock rx_clk -max 470 [get_ports sd_rx_data*]
set_input_delay -clock rx_clk -min 60 [get_ports sd_rx_data*]
set_output_delay -clock tx_clk -max 470 [get_ports sd_tx_data*]
set_output_delay -clock tx_clk -min -60 [get_ports sd_tx_data*]

# scan ports, held still by the tester in this mode and timed in their chain's domain
set_input_delay {*}$core -max $input_budget [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$core -max $output_budget [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1]}]

set rx [at_mean_arrival rx_clk]
set_input_delay {*}$rx -max 500 [get_ports {scan_in[2]}]
set_input_delay {*}$rx -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$rx -max 500 [get_ports {scan_out[2]}]
set_output_delay {*}$rx -min 0 [get_ports {scan_out[2]}]

set tx [at_mean_arrival tx_clk]
set_input_delay {*}$tx -max 500 [get_ports {scan_in[3]}]
set_input_delay {*}$tx -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$tx -max 500 [get_ports {scan_out[3]}]
set_output_delay {*}$tx -min 0 [get_ports {scan_out[3]}]

source constraints/pcs_lane_resets.sdc
source constraints/pcs_lane_crossings.sdc
