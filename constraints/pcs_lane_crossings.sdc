# the flow's own constraints (pcs_lane_flow.sdc) also time scan_clk, for which shift mode times these
# crossings as ordinary paths, so there the hold exceptions name the functional clocks and leave scan_clk's
# paths to hold repair; in the functional and shift constraints `functional` stays empty and nothing changes
set functional {}
if {[info exists ::pcs_flow_constraints]} {
  set functional [list -from [get_clocks {core_clk rx_clk tx_clk}]]
}

# the flow's stages carry these exceptions in the functional constraints' form from their start, and a
# false path can't be narrowed, so the flow's constraints first take out every hold exception that ends at
# the pins, by the call that set_false_path -reset_path makes
proc crossing_reset_hold {pins} {
  if {[info exists ::pcs_flow_constraints]} {
    array set keys [list -to $pins]
    array set flags {}
    set arg_error 0
    sta::reset_path_cmd NULL {} [sta::parse_to_arg keys flags arg_error] min
  }
}

# gray pointers
# bound each pointer bit into its first synchronizer stage so that all bits land within one read cycle, and drop hold because the two clocks are asynchronous
set gray_inputs [get_pins {*u_write_gray_sync.first_stage*/D *u_read_gray_sync.first_stage*/D}]
set_max_delay 700 -ignore_clock_latency -to $gray_inputs
crossing_reset_hold $gray_inputs
set_false_path -hold {*}$functional -to $gray_inputs

# toggle and level synchronizers
# lane enable, packet lock and the swap and slip toggles change at most once a handshake, so they get the same bound and no hold check
set level_inputs {}
foreach pin [get_pins *first_stage*/D] {
  if {![string match *_gray_sync.* [get_full_name $pin]]} {
    lappend level_inputs $pin
  }
}
set_max_delay 700 -ignore_clock_latency -to $level_inputs
crossing_reset_hold $level_inputs
set_false_path -hold {*}$functional -to $level_inputs

# buffer reset handshakes
# each elastic buffer sends its reset to the other clock and back through reset synchronizers, so the asynchronous stages get a bound and no removal check
set reset_inputs [get_pins *release_stage*/RESETN]
set_max_delay 700 -ignore_clock_latency -to $reset_inputs
crossing_reset_hold $reset_inputs
set_false_path -hold {*}$functional -to $reset_inputs

# elastic buffer entries
# an entry is written a full pointer synchronization before it is read, so the read register samples a settled word and needs only a bound
set rx_entries [get_pins *u_rx_buffer.storage*/CLK]
set rx_read [get_pins *u_rx_buffer.read_data*/D]
set_max_delay 700 -ignore_clock_latency -from $rx_entries -to $rx_read
if {[info exists ::pcs_flow_constraints]} {
  crossing_reset_hold $rx_read
  set_false_path -hold {*}$functional -through [get_pins -of_objects [get_cells -of_objects $rx_entries] -filter "direction == output"] -to $rx_read
} else {
  set_false_path -hold -from $rx_entries -to $rx_read
}

# the same holds for the transmit buffer's codeword entries and its read register
set tx_entries [get_pins *u_tx_buffer.entries*/CLK]
set tx_read [get_pins *u_tx_buffer.read_codeword*/D]
set_max_delay 700 -ignore_clock_latency -from $tx_entries -to $tx_read
if {[info exists ::pcs_flow_constraints]} {
  crossing_reset_hold $tx_read
  set_false_path -hold {*}$functional -through [get_pins -of_objects [get_cells -of_objects $tx_entries] -filter "direction == output"] -to $tx_read
} else {
  set_false_path -hold -from $tx_entries -to $tx_read
}
