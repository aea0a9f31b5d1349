# deliberate bad input, the tile's shift constraints with 9.9 ns of setup uncertainty on scan_clk, which no shift path meets
source constraints/pcs_tile_shift.sdc
set_clock_uncertainty -setup 9900 [get_clocks scan_clk]
