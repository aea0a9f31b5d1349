# deliberate bad input, the tile's functional constraints with core_clk inverted at the output of the tile's
# trunk buffer that drives the clock pin of u_lane5 (in this floorplan that of u_lane4 too), so that those
# lanes' pins and registers see only falling edges and the rising-edge arrival that the check reads at the
# lane's pin is missing
source constraints/pcs_tile_func.sdc
set lane_clock_net [get_nets -of_objects [get_pins u_lane5/core_clk]]
set trunk_drivers [get_pins -of_objects $lane_clock_net -filter "direction == output"]
if {[llength $trunk_drivers] != 1} {
  error "expected one driver of the net on u_lane5/core_clk, found [llength $trunk_drivers]"
}
set_sense -type clock -negative -clocks [get_clocks core_clk] $trunk_drivers
