# one mode's clock and timing figures from a saved database, with placement parasitics
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/flow/scripts/tree_report.tcl
read_db $::env(PCS_DB)

set ::clock_tree_built 1
read_sdc $::env(PCS_MODE_SDC)
regsub {^pcs_[a-z]+_} [file rootname [file tail $::env(PCS_MODE_SDC)]] "" mode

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

if {$mode eq "shift"} {
  set limits {scan_clk - -}
} else {
  set limits $::env(PCS_TREE_LIMITS)
}
write_tree_report $::env(PCS_REPORT) "$mode mode, [file tail $::env(PCS_DB)], placement parasitics" $limits
