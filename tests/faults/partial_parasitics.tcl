# deliberate bad input, placement estimates of the lane after its tree, which leave the ideal clock nets without parasitics
read_db $::env(FAULT_DB)
foreach library [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*] {
  read_liberty $library
}
read_sdc constraints/pcs_lane_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(FAULT_OUT).spef
write_verilog $::env(FAULT_OUT).v
