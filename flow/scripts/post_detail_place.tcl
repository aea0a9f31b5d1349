source $::env(PROJECT_DIR)/flow/scripts/place_report.tcl

# cells added since the floorplan, such as port and repair buffers, on the grid too
global_connect
source $::env(PROJECT_DIR)/flow/scripts/check_grid.tcl
