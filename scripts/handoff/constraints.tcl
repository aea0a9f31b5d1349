#!/bin/sh
# openroad takes no script arguments, so the shell hands them over in SCRIPT_ARGS \
exec env SCRIPT_ARGS="$*" openroad -no_init -no_splash -threads 4 -exit "$0"

set name constraints
source [file join [file dirname [file normalize [info script]]] common.tcl]
set options [parse_options {--level "" --mode "" --corner "" --spef "" --out "" --work "" --db "" --sdc ""}]
set level [dict get $options --level]
set mode [dict get $options --mode]
set corner [dict get $options --corner]
if {$level ni {pcs_lane pcs_tile} || $mode ni {func shift}} {
  finish "level $level and mode $mode: give pcs_lane or pcs_tile and func or shift"
}
foreach {key value} [list --db build/$level/6_final.odb --sdc constraints/${level}_$mode.sdc] {
  if {[dict get $options $key] eq ""} {
    dict set options $key $value
  }
}
require_files [dict get $options --db] [dict get $options --spef] [dict get $options --sdc]
set out [dict get $options --out]
set work [dict get $options --work]
set stem ${level}_${mode}_$corner
file mkdir [file dirname $out] $work

if {[catch {
  read_corner $level $corner
  read_db [dict get $options --db]
  read_spef [dict get $options --spef]
  set ::clock_tree_built 1
  read_sdc [dict get $options --sdc]
  set_propagated_clock [all_clocks]
} message]} {
  finish "cannot load $level $mode at $corner: $message"
}
if {[info commands ::mean_clock_arrival] eq "" || ![array exists ::clock_arrival::chosen]} {
  finish "[dict get $options --sdc] did not count its port delays from the mean clock arrival"
}

# mean arrival and reference register of each clock that port delays count from
set arrivals [open $work/$stem.arrivals w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  set pin $::clock_arrival::chosen($key)
  set early($label) [get_property $pin arrival_min_rise]
  set late($label) [get_property $pin arrival_max_rise]
  puts $arrivals [format "%s %s %s %s %.3f %.3f %.3f %s" $level $mode $corner $clock \
    [mean_clock_arrival $clock] $early($label) $late($label) $label]
}
close $arrivals

# worst port slacks, which the written file must reproduce without the mean-arrival procedures
set table [open $work/$stem.slacks w]
foreach port [lsort -unique [lmap object [concat [all_inputs] [all_outputs]] {get_full_name $object}]] {
  set object [get_ports $port]
  puts $table [list $port [get_property $object slack_max] [get_property $object slack_min]]
}
puts $table [list "design setup" [sta::worst_slack_cmd max] [sta::endpoint_violation_count max]]
puts $table [list "design hold" [sta::worst_slack_cmd min] [sta::endpoint_violation_count min]]
close $table

if {[catch {write_sdc -no_timestamp -digits 6 $work/$stem.written.sdc} message]} {
  finish "write_sdc: $message"
}

# OpenSTA times a port delay with a reference pin from that pin's late clock arrival in setup checks and
# its early one in hold checks, with no reconvergence credit, so the same numbers added to the delay
# (taken off an output delay) give the same slacks from the ideal clock edge
proc resolve {line} {
  global early late
  if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> command delay before label after]} {
    return $line
  }
  if {![info exists early($label)]} {
    error "reference pin $label is not a mean-arrival register"
  }
  if {[regexp -- {-clock_fall} $before]} {
    error "a falling reference edge at $label"
  }
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  set lines {}
  foreach side {min max} arrival [list $early($label) $late($label)] {
    set words "$before$after"
    if {[regexp -- "-(min|max) " $words -> given]} {
      if {$given ne $side} {
        continue
      }
    } else {
      set words "-$side $words"
    }
    lappend lines [format "%s %.6f %s" $command [expr {$delay + $sign * $arrival}] [string trimright $words]]
  }
  return [join $lines \n]
}

set source [open $work/$stem.written.sdc r]
set target [open $out w]
puts $target "# port delays that counted from the mean clock arrival hold it in their numbers, from the ideal clock edge:\n# the late arrival in -max, the early one in -min (clock_arrival.txt)"
set resolved 0
if {[catch {
  foreach line [split [read $source] \n] {
    if {[regexp {^#} $line] || $line eq ""} {
      continue
    }
    set written [resolve $line]
    if {$written ne $line} {
      incr resolved
    }
    puts $target $written
  }
} message]} {
  finish "cannot resolve the port delays: $message"
}
close $source
close $target
puts "$name: $out from [dict get $options --sdc], $resolved port delays resolved from [array size ::clock_arrival::chosen] reference registers"
if {!$resolved} {
  finish "no port delay had a reference pin"
}
finish ""
