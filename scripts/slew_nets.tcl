#!/bin/sh
# openroad takes no script arguments, so the shell hands them over in SCRIPT_ARGS \
exec env SCRIPT_ARGS="$*" openroad -no_init -no_splash -exit "$0"

# usage: scripts/slew_nets.tcl --db ROUTED_DB --spef SPEF [--count 20] [--lane-lib LIB]
# the nets with the worst slew at the slow corner, with routed length, driver and loads
set options {--db "" --spef "" --count 20 --lane-lib build/pcs_lane/views/pcs_lane_slow.lib}
set words [expr {[info exists ::env(SCRIPT_ARGS)] ? $::env(SCRIPT_ARGS) : {}}]
while {[llength $words] >= 2} {
  set words [lassign $words key value]
  if {![dict exists $options $key]} {
    puts "FAIL slew_nets: unknown option $key"
    exit 1
  }
  dict set options $key $value
}
foreach key {--db --spef --lane-lib} {
  if {![file isfile [dict get $options $key]]} {
    puts "FAIL slew_nets: [dict get $options $key] is missing"
    exit 1
  }
}

set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [concat [glob $platform/asap7sc7p5t_*_{R,L,SL}VT_SS_nldm_*.lib*] [list $platform/fakeram_32x46.lib [dict get $options --lane-lib]]] {
  read_liberty $lib
}
read_db [dict get $options --db]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER [dict get $options --spef]] 1]
read_spef [dict get $options --spef]
sta::set_path_divider /

# worst slew on each net, over its driver and loads
set worst {}
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ne "SIGNAL"} {
    continue
  }
  set slew 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  lappend worst [list $slew $net]
}
set worst [lrange [lsort -real -decreasing -index 0 $worst] 0 [dict get $options --count]-1]

puts [format "%-34s %8s %-28s %5s %9s" net "length" driver loads "slew ps"]
foreach item $worst {
  lassign $item slew net
  set db_net [sta::sta_to_db_net $net]
  set length 0
  if {[$db_net getWire] ne "NULL"} {
    set length [expr {double([tcl::mathop::+ {*}[drt::route_layer_lengths [$db_net getWire]]]) / [ord::microns_to_dbu 1]}]
  }
  set driver "-"
  set loads 0
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
    } else {
      incr loads
    }
  }
  foreach bterm [$db_net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver "port [$bterm getName]"
    } else {
      incr loads
    }
  }
  puts [format "%-34s %6.1f um %-28s %5d %9.1f" [get_full_name $net] $length [regsub {_ASAP7_75t_} $driver { }] $loads $slew]
}
