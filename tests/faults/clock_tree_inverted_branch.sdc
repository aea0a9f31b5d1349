# deliberate bad input, the lane's functional constraints with the tx tree inverted below its first buffer, so that
# the tx registers see only falling edges and the rising-edge arrivals the check reads are missing
source constraints/pcs_lane_func.sdc
set_sense -type clock -negative -clocks [get_clocks tx_clk] [get_pins clkbuf_0_tx_clk_gated/Y]
