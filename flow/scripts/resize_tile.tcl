source $::env(PROJECT_DIR)/flow/scripts/pre_resize.tcl

# repeaters on long wires before the stock repair
# the estimate put 231 um of M6 bus under the 320 ps slew limit where extraction read 403 ps, because
# coupling to the neighbouring bits adds about half again to the wire's capacitance
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_design -max_wire_length $::env(PCS_MAX_WIRE_LENGTH) -verbose
