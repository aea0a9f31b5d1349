#!/bin/sh
# openroad takes no script arguments, so the shell hands them over in SCRIPT_ARGS \
exec env SCRIPT_ARGS="$*" openroad -no_init -no_splash -threads 4 -exit "$0"

set name readback
source [file join [file dirname [file normalize [info script]]] common.tcl]
set options [parse_options {--level "" --corner "" --spef "" --sdc "" --slacks "" --db "" --tolerance 0.01}]
set level [dict get $options --level]
if {$level ni {pcs_lane pcs_tile}} {
  finish "unknown level $level"
}
if {[dict get $options --db] eq ""} {
  dict set options --db build/$level/6_final.odb
}
set sdc [dict get $options --sdc]
require_files [dict get $options --db] [dict get $options --spef] $sdc [dict get $options --slacks]

set handle [open $sdc r]
set text [read $handle]
close $handle
foreach word {sdc.tcl at_mean_arrival mean_clock_arrival -reference_pin clock_tree_built} {
  if {[string first $word $text] >= 0} {
    finish "$sdc still holds $word"
  }
}

if {[catch {
  read_corner $level [dict get $options --corner]
  read_db [dict get $options --db]
  read_spef [dict get $options --spef]
} message]} {
  finish "cannot load $level: $message"
}
if {[info commands ::at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
  finish "the mean-arrival procedures are in the session before the file is read"
}

# any message while reading counts against the file
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set report [sta::redirect_string_end]
if {$failed} {
  finish "read_sdc $sdc: $message"
}
set messages [regexp -all -line -inline {^.*(Warning|Error|WARNING|ERROR).*$} $report]
if {[llength $messages]} {
  finish "read_sdc $sdc reported [llength $messages] messages, first: [lindex $messages 0]"
}

proc same {a b tolerance} {
  if {![string is double -strict $a] || ![string is double -strict $b]} {
    return [expr {$a eq $b}]
  }
  if {abs($a) > 1e20 || abs($b) > 1e20} {
    return [expr {$a == $b}]
  }
  return [expr {abs($a - $b) <= $tolerance}]
}

set tolerance [dict get $options --tolerance]
set handle [open [dict get $options --slacks] r]
set rows [split [string trim [read $handle]] \n]
close $handle
set compared 0
set differences {}
set worst 0.0
foreach row $rows {
  lassign $row item first second
  switch $item {
    "design setup" {
      set now [list [sta::worst_slack_cmd max] [sta::endpoint_violation_count max]]
      set before [list $first $second]
      set figures [list [expr {$first * 1e12}] [expr {[lindex $now 0] * 1e12}]]
    }
    "design hold" {
      set now [list [sta::worst_slack_cmd min] [sta::endpoint_violation_count min]]
      set before [list $first $second]
      set figures [list [expr {$first * 1e12}] [expr {[lindex $now 0] * 1e12}]]
    }
    default {
      set port [get_ports -quiet $item]
      if {![llength $port]} {
        lappend differences "$item is not a port"
        continue
      }
      set now [list [get_property $port slack_max] [get_property $port slack_min]]
      set before [list $first $second]
      set figures {}
    }
  }
  incr compared
  if {[llength $figures]} {
    set matched [expr {[same {*}$figures $tolerance] && [lindex $before 1] == [lindex $now 1]}]
  } else {
    set matched [expr {[same [lindex $before 0] [lindex $now 0] $tolerance] && [same [lindex $before 1] [lindex $now 1] $tolerance]}]
    foreach a $before b $now {
      if {[string is double -strict $a] && [string is double -strict $b] && abs($a) < 1e20 && abs($b) < 1e20} {
        set worst [expr {max($worst, abs($a - $b))}]
      }
    }
  }
  if {!$matched} {
    lappend differences "$item: $before with sdc.tcl, $now from the written file"
  }
}
puts "$name: $sdc in a session without the mean-arrival procedures, $compared rows compared, largest port slack change [format %.4f $worst] ps"
if {$compared < 4} {
  finish "only $compared rows in [dict get $options --slacks]"
}
if {[llength $differences]} {
  puts "differences: [llength $differences]"
  foreach difference [lrange $differences 0 9] {
    puts "  $difference"
  }
  finish "[llength $differences] slacks differ from the session that sourced sdc.tcl, first: [lindex $differences 0]"
}
finish ""
