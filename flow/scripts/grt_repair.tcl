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

# hold repair in rounds of PCS_HOLD_ROUND_PASSES passes under one buffer budget for the stage; it stops
# once a round leaves the shortfall under the margin (summed over the endpoints under it) as it was,
# because the repair then adds a buffer a pass on an endpoint that it can't move: in release 1.1's run
# it held u_rs_decoder.request_syndrome[101]/SI at +5.6 ps from about its 330th pass for about 2,700
# more, until the budget ran out (RSZ-0060), 1,929 s in all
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
set block [ord::get_db_block]
set start_count [llength [$block getInsts]]
set budget [expr {int($start_count * $::env(PCS_HOLD_BUFFER_PERCENT) / 100.0)}]
lassign [::hold_shortfall $margin] count shortfall
utl::info FLW 963 [format "Hold repair: %d endpoints under the %s ps margin, shortfall %.1f ps, worst %.1f ps, budget %d buffers." \
  $count $margin $shortfall [expr {[sta::worst_slack_cmd min] * 1e12}] $budget]
set round 0
while {$count > 0} {
  incr round
  set now [llength [$block getInsts]]
  set left [expr {$budget - ($now - $start_count)}]
  if {$left <= 0} {
    utl::info FLW 964 "Hold repair: the budget of $budget buffers is spent."
    break
  }
  if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent [expr {100.0 * $left / $now}] \
      -max_passes $::env(PCS_HOLD_ROUND_PASSES) -verbose} message]} {
    utl::warn FLW 960 "Hold repair stopped: $message"
  }
  set before $shortfall
  lassign [::hold_shortfall $margin] count shortfall
  utl::info FLW 965 [format "Hold repair round %d: %d buffers in all, %d endpoints under the margin, shortfall %.1f ps, worst %.1f ps." \
    $round [expr {[llength [$block getInsts]] - $start_count}] $count $shortfall [expr {[sta::worst_slack_cmd min] * 1e12}]]
  if {$count > 0 && $before - $shortfall < $::env(PCS_HOLD_ROUND_GAIN)} {
    utl::info FLW 966 [format "Hold repair: round %d gained %.2f ps of shortfall, under %s ps, so it stops." \
      $round [expr {$before - $shortfall}] $::env(PCS_HOLD_ROUND_GAIN)]
    break
  }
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
