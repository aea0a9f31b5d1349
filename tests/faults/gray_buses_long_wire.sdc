# deliberate bad input, the lane's functional constraints with a heavy load on bit 0 of the rx write pointer so that the bit misses 700 ps
source constraints/pcs_lane_func.sdc
foreach stage [get_cells u_rx_buffer.u_write_gray_sync.first_stage*] {
  foreach pin [get_pins -of_objects $stage] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      set_load 300 [get_nets -of_objects $pin]
      break
    }
  }
  break
}
