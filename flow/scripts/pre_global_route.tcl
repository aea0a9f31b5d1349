# the saved constraints hold the port budgets as computed before repair, so they are read again against the tree
set ::clock_tree_built 1
read_sdc $::env(PCS_SDC)

# at the platform's flat 0.25 the lane's global route filled M2 and M3 to 42 and 47% and left M4 to M6
# under 8%, and detailed routing then stalled on M2 end-of-line rules, so the lower layers are derated harder
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.2
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35

# hold repair on global-route parasitics takes the margin by which detailed routing and extraction were
# measured to move hold paths (PCS_GRT_HOLD_MARGIN), in place of the tree stage's HOLD_SLACK_MARGIN
if {[info exists ::env(PCS_GRT_HOLD_MARGIN)]} {
  set ::env(HOLD_SLACK_MARGIN) $::env(PCS_GRT_HOLD_MARGIN)
}

# seconds of each part of the stage, in its log
proc ::grt_mark {part} {
  set now [clock seconds]
  if {![info exists ::grt_mark_last]} {
    set ::grt_mark_last $now
  }
  utl::info FLW 990 "Global route part '$part' took [expr {$now - $::grt_mark_last}] s."
  set ::grt_mark_last $now
}
::grt_mark "load and constraints"
