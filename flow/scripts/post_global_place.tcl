source $::env(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
source $::env(PROJECT_DIR)/flow/scripts/timing_checks.tcl

# with the chains in, every endpoint, input and output must be timed
estimate_parasitics -placement
set context "after scan stitching"
check_timing_graph $context
check_clocked $context
check_endpoints $context
check_input_delays $context
