# implementation only: the functional constraints with scan left free, so that one repair pass
# also fixes hold on the shift paths that only scan_clk times
source constraints/pcs_lane_func.sdc

# scan_mode and scan_en are released, so both clocks reach every register through the clock muxes
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# the clock muxes pass either scan_clk or the functional clocks, never both at once
set_clock_groups -physically_exclusive -group scan_clk -group {core_clk rx_clk tx_clk}
