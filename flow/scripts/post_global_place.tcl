# registers that the floorplan placed beside their pins were fixed for global placement; from here on
# they are ordinary placed cells, which the detailed placer legalises where they stand
if {[info exists ::env(PCS_PLACED_REGISTERS)]} {
  set block [ord::get_db_block]
  set listing [open $::env(PCS_PLACED_REGISTERS)]
  set freed 0
  foreach line [split [string trim [read $listing]] "\n"] {
    # names hold backslashes before their brackets, so the line is split by pattern, not as a list
    regexp {^\S+ (.*)$} $line -> name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 980 "Placed register $name is missing."
    }
    $inst setPlacementStatus PLACED
    incr freed
  }
  close $listing
  utl::info FLW 981 "$freed registers placed beside their pins are free for legalisation."
}

source $::env(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
source $::env(PROJECT_DIR)/flow/scripts/timing_checks.tcl

# with the chains in, every endpoint, input and output must be timed
estimate_parasitics -placement
set context "after scan stitching"
check_timing_graph $context
check_clocked $context
check_endpoints $context
check_input_delays $context
