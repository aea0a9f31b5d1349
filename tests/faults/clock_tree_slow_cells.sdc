# deliberate bad input, the lane's functional constraints with every clock cell three times slower so that the rx and tx trees miss 350 ps
source constraints/pcs_lane_func.sdc
set_timing_derate -late -clock -cell_delay 3.0
