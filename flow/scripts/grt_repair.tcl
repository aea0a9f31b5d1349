# repair on global-route parasitics in place of the stock pass, with the same order of steps; the flow
# constraints hold both modes' port budgets, so hold is repaired for functional and shift mode at once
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

# hold repair under a buffer budget, with the count of endpoints under the margin and their summed
# shortfall before and after it; the repair's first pass walks its list of failing endpoints one at a
# time, a buffer or more each, and its progress table shows the design's worst endpoint, which stays
# where setup holds it while the others are repaired: -max_passes bounds only the passes after the
# first, so the budget is what ends this repair
proc ::hold_shortfall {margin} {
  set sum 0.0
  set count 0
  foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 \
      -endpoint_path_count 1] {
    set sum [expr {$sum + $margin - [$end slack] * 1e12}]
    incr count
  }
  return [list $count $sum]
}
set margin $::env(HOLD_SLACK_MARGIN)
lassign [::hold_shortfall $margin] count shortfall
utl::info FLW 963 [format "Hold repair: %d path ends under the %s ps margin, shortfall %.1f ps, worst %.1f ps." \
  $count $margin $shortfall [expr {[sta::worst_slack_cmd min] * 1e12}]]
if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent $::env(PCS_HOLD_BUFFER_PERCENT) -verbose} message]} {
  utl::warn FLW 960 "Hold repair stopped: $message"
}
lassign [::hold_shortfall $margin] count shortfall
utl::info FLW 965 [format "Hold repair ended: %d path ends under the %s ps margin, shortfall %.1f ps, worst %.1f ps." \
  $count $margin $shortfall [expr {[sta::worst_slack_cmd min] * 1e12}]]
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
