# repair on global-route parasitics in place of the stock pass, with the same order of steps; the flow
# constraints hold both modes' port budgets, so hold is repaired for functional and shift mode at once; at
# the tile, hold repair of one decoder input between two skewed leaves added a buffer a pass for
# over 800 passes without gaining, and an iteration limit does not bound hold repair, so it gets a
# buffer budget, and running out of it is reported and not fatal
::grt_mark "pin access and global route"
estimate_parasitics -global_routing
repair_design -max_wire_length $::env(PCS_MAX_WIRE_LENGTH) -slew_margin $::env(PCS_GRT_SLEW_MARGIN) -verbose
::grt_mark "design-rule repair"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
::grt_mark "incremental route after design-rule repair"

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(PCS_GRT_SETUP_MARGIN) -repair_tns 100 -verbose
::grt_mark "setup repair"
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(PCS_HOLD_BUFFER_PERCENT) -verbose} message]} {
  utl::warn FLW 960 "Hold repair stopped: $message"
}
::grt_mark "hold repair"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
::grt_mark "incremental route after timing repair"

# design rules once more on the routes as they now stand, because the incremental routes and the
# hold buffers moved some nets above the margin after the first pass
estimate_parasitics -global_routing
repair_design -max_wire_length $::env(PCS_MAX_WIRE_LENGTH) -slew_margin $::env(PCS_GRT_SLEW_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_final.rpt
::grt_mark "second design-rule repair and its incremental route"

source $::env(PROJECT_DIR)/flow/scripts/post_global_route.tcl
