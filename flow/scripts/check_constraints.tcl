# the committed constraints of one mode against the synthesized netlist
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/flow/scripts/timing_checks.tcl
read_db $::env(PCS_DB)
set context "under [file tail $::env(PCS_MODE_SDC)]"

sta::redirect_string_begin
read_sdc $::env(PCS_MODE_SDC)
set read_log [sta::redirect_string_end]
puts $read_log
if {[regexp {\[(WARNING|ERROR) STA-\d+\][^\n]*} $read_log problem]} {
  utl::error FLW 920 "[file tail $::env(PCS_MODE_SDC)] does not apply cleanly: $problem"
}

# a clock gate whose SE is held at 1 passes no edge in OpenSTA, so scan_en is freed before unclocked points are counted
if {[string match *_shift.sdc $::env(PCS_MODE_SDC)]} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock scan_clk [get_ports scan_en]
}

check_timing_graph $context
check_clocked $context
check_endpoints $context 1
check_input_delays $context
utl::info FLW 923 "[file tail $::env(PCS_MODE_SDC)] applies cleanly."
