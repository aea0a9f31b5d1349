# the tile's clock trees and timing for one mode from a saved database, with placement parasitics
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/flow/scripts/tree_report.tcl
source $::env(PROJECT_DIR)/flow/scripts/trunk_clock.tcl
read_db $::env(PCS_DB)

set ::clock_tree_built 1
read_sdc $::env(PCS_MODE_SDC)
set mode [string map {pcs_tile_ ""} [file rootname [file tail $::env(PCS_MODE_SDC)]]]

# an ICG held open by scan_en passes no edge in OpenSTA, so shift mode frees the enable to time the gated registers,
# and drops its own paths because it stays high through the shift
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set sinks [trunk_top_sinks]
set out [open $::env(PCS_REPORT) a]
puts $out "== $mode mode, [file tail $::env(PCS_DB)], placement parasitics"
if {$mode eq "shift"} {
  trunk_block_report $out scan_clk scan_clk - - $sinks
} else {
  trunk_cfg_report $out [trunk_block_report $out core_clk core_clk 600 100 $sinks] $sinks
}
close $out
write_tree_report $::env(PCS_REPORT) "$mode mode, [file tail $::env(PCS_DB)], timing" {}
