# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name cfg_clk -period 2000 -waveform {0 1000} [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name rx_clk$lane -period 1333.2 [get_ports rx_clk$lane]
  create_clock -name tx_clk$lane -period 1333.3 [get_ports tx_clk$lane]
}
set_clock_uncertainty -setup 40 [get_clocks {rx_clk* tx_clk*}]
set_clock_uncertainty -hold 10 [get_clocks {rx_clk* tx_clk*}]

# scan is off in functional mode, so every clock mux passes its functional clock
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk is held low in functional mode, because the lanes' views show it straight at their clock pins
set_case_analysis 0 [get_ports scan_clk]

source constraints/pcs_tile_common.sdc

# link ports
set core [at_mean_arrival core_clk]
set_output_delay {*}$core -max 500 [get_ports lrx_*]
set_output_delay {*}$core -min 0 [get_ports lrx_*]
set_input_delay {*}$core -max 450 [get_ports {ltx_valid* ltx_data* ltx_prim*}]
set_input_delay {*}$core -min 0 [get_ports {ltx_valid* ltx_data* ltx_prim*}]
set_output_delay {*}$core -max 500 [get_ports ltx_ready*]
set_output_delay {*}$core -min 0 [get_ports ltx_ready*]

# axi4-lite port
set cfg [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg -max 1000 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$cfg -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$cfg -max 1000 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$cfg -min 0 [get_ports -filter "direction == output" s_axi_*]

# serdes ports against the pin
for {set lane 0} {$lane < 8} {incr lane} {
  set_input_delay -clock rx_clk$lane -max 470 [get_ports sd_rx_data$lane*]
  set_input_delay -clock rx_clk$lane -min 60 [get_ports sd_rx_data$lane*]
  set_output_delay -clock tx_clk$lane -max 470 [get_ports sd_tx_data$lane*]
  set_output_delay -clock tx_clk$lane -min -60 [get_ports sd_tx_data$lane*]
}

# scan ports, held still by the tester in this mode and timed in their chain's domain
# the lanes' chain ports get 250 ps, because those of the east lanes cross the die to the west-end scan pins
set chain_budget 250
for {set lane 0} {$lane < 8} {incr lane} {
  foreach chain [list [expr {4 * $lane}] [expr {4 * $lane + 1}]] {
    set_input_delay {*}$core -max $chain_budget [get_ports scan_in\[$chain\]]
    set_input_delay {*}$core -min 0 [get_ports scan_in\[$chain\]]
    set_output_delay {*}$core -max $chain_budget [get_ports scan_out\[$chain\]]
    set_output_delay {*}$core -min 0 [get_ports scan_out\[$chain\]]
  }

  foreach side {rx tx} chain [list [expr {4 * $lane + 2}] [expr {4 * $lane + 3}]] {
    set_input_delay -clock ${side}_clk$lane -max $chain_budget [get_ports scan_in\[$chain\]]
    set_input_delay -clock ${side}_clk$lane -min 0 [get_ports scan_in\[$chain\]]
    set_output_delay -clock ${side}_clk$lane -max $chain_budget [get_ports scan_out\[$chain\]]
    set_output_delay -clock ${side}_clk$lane -min 0 [get_ports scan_out\[$chain\]]
  }
}
set_input_delay {*}$core -max 500 [get_ports {scan_in[32] scan_in[33]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[32] scan_in[33]}]
set_output_delay {*}$core -max 500 [get_ports {scan_out[32] scan_out[33]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[32] scan_out[33]}]
set_input_delay {*}$cfg -max 1000 [get_ports {scan_in[34]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[34]}]
set_output_delay {*}$cfg -max 1000 [get_ports {scan_out[34]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[34]}]

source constraints/pcs_tile_resets.sdc
