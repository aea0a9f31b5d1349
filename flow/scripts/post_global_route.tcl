source $::env(PROJECT_DIR)/flow/scripts/tree_report.tcl
::grt_mark "up to the tree report"

# functional mode with global-route parasitics, while the routes are still in memory
estimate_parasitics -global_routing
file delete $::env(PCS_GRT_REPORT)
write_tree_report $::env(PCS_GRT_REPORT) "func mode, global-route parasitics" $::env(PCS_TREE_LIMITS)
::grt_mark "tree report"
