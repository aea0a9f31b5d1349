# implementation only: the functional constraints with scan left free, so that one repair pass
# also fixes hold on the shift paths that only scan_clk times
source constraints/pcs_tile_func.sdc

# scan_mode and scan_en are released, so both clocks reach every register through the clock muxes
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_clk]

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# the clock muxes pass either scan_clk or the functional clocks, never both at once
set_clock_groups -physically_exclusive -group scan_clk -group [get_clocks {core_clk cfg_clk rx_clk* tx_clk*}]

# shift mode's port budgets against scan_clk as well, so that the hold repair after the tree and at
# global route also holds the port paths of shift mode, and the routed tile needs no repair of its own;
# only on ports whose functional budgets also count from a register's clock pin, since the constraints are
# read more than once in a session and a plain delay can't follow one with a reference pin there (the
# SerDes ports and the lanes' rx and tx chain ports keep their functional budgets alone)
set scan [at_mean_arrival scan_clk]
set inputs [get_ports -filter "direction == input" {ltx_* s_axi_* scan_in[32] scan_in[33] scan_in[34]}]
set outputs [get_ports -filter "direction == output" {lrx_* ltx_* s_axi_* scan_out[32] scan_out[33] scan_out[34]}]
set_input_delay {*}$scan -max 3000 -add_delay $inputs
set_input_delay {*}$scan -min 0 -add_delay $inputs
set_output_delay {*}$scan -max 3000 -add_delay $outputs
set_output_delay {*}$scan -min 0 -add_delay $outputs

# the lanes' core chain ports (4 x lane and 4 x lane + 1) count from the core registers' clock pins too:
# without shift budgets here the routed tile missed shift hold by 20.5 ps at u_lane0/scan_in[1] (run record
# Release 1.1, third release run), and their inputs get the same 20 ps more as the other chain inputs below
set chain_inputs {}
set chain_outputs {}
for {set lane 0} {$lane < 8} {incr lane} {
  foreach chain [list [expr {4 * $lane}] [expr {4 * $lane + 1}]] {
    lappend chain_inputs [get_ports scan_in\[$chain\]]
    lappend chain_outputs [get_ports scan_out\[$chain\]]
  }
}
set_input_delay {*}$scan -max 3000 -add_delay $chain_inputs
set_input_delay {*}$scan -min -20 -add_delay $chain_inputs
set_output_delay {*}$scan -max 3000 -add_delay $chain_outputs
set_output_delay {*}$scan -min 0 -add_delay $chain_outputs

# the lanes' receive and transmit chain inputs get 20 ps of hold more than their functional budget: their
# wires to the lane pins read 26.3 and 28.8 ps less delay once routed and extracted than on global-route
# parasitics (scan_in[14] to u_lane3 and scan_in[11] to u_lane2 in release 1.1's second release run), so
# the general margin of the repair on global-route parasitics left them 7.6 ps short, and their hold buffers
# were RVT already, out of reach of the routed tile's threshold-voltage swaps
for {set lane 0} {$lane < 8} {incr lane} {
  foreach side {rx tx} chain [list [expr {4 * $lane + 2}] [expr {4 * $lane + 3}]] {
    set_input_delay -clock ${side}_clk$lane -min -20 [get_ports scan_in\[$chain\]]
  }
}
