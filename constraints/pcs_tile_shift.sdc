create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# scan shift selects scan_clk at every clock root and opens every clock gate
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# the functional clocks are held low in scan shift, because the lanes' views show them straight at their clock pins
set_case_analysis 0 [get_ports {core_clk cfg_clk rx_clk* tx_clk*}]

source constraints/pcs_tile_common.sdc

# ports
set scan [at_mean_arrival scan_clk]
set inputs [get_ports -filter "direction == input" {ltx_* s_axi_* sd_rx_data* scan_in*}]
set_input_delay {*}$scan -max 3000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 3000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

source constraints/pcs_tile_resets.sdc
