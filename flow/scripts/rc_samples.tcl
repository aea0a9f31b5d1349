# Per-net samples for the calibration of the estimate's layer RC against extraction (flow/scripts/rc_fit.py).
# Reads a routed database and its extracted SPEF, and writes one row per routed signal net:
# name, pins, extracted wire resistance (kohm, summed over the net's resistors) and wire capacitance (fF),
# via count per cut layer and routed length per routing layer (um).
# env: PCS_RC_LIBS (Liberty files), PCS_RC_ODB, PCS_RC_SPEF, PCS_RC_CSV
foreach lib $::env(PCS_RC_LIBS) {
  read_liberty $lib
}
read_db $::env(PCS_RC_ODB)
read_spef $::env(PCS_RC_SPEF)

set tech [ord::get_db_tech]
set layers {}
foreach layer [$tech getLayers] {
  lappend layers [$layer getName]
}
set out [open $::env(PCS_RC_CSV) w]
puts $out "net,pins,res_kohm,cap_ff,[join $layers ,]"
set rows 0
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ne "SIGNAL" || [$db_net getWire] eq "NULL"} {
    continue
  }
  set pins [expr {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]]}]
  set res [expr {[rsz::sum_parasitic_network_resist $net] * 1e-3}]
  set cap [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]
  set lengths [drt::route_layer_lengths [$db_net getWire]]
  set row [list [get_full_name $net] $pins [format %.3f $res] [format %.4f $cap]]
  foreach layer [$tech getLayers] length $lengths {
    if {[$layer getRoutingLevel]} {
      lappend row [format %.3f [ord::dbu_to_microns $length]]
    } else {
      lappend row $length
    }
  }
  puts $out [join $row ,]
  incr rows
}
close $out
puts "rc_samples: $rows nets written to $::env(PCS_RC_CSV)"
