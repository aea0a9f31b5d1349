# deliberate test bug: cfg_clk's setup uncertainty is raised to 1,900 ps, more than the paths between
# cfg_clk and core_clk have to spare, so that scripts/handoff/clock_alignment.tcl must report a miss
source constraints/pcs_tile_func.sdc
set_clock_uncertainty -setup 1900 [get_clocks cfg_clk]
