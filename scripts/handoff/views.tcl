#!/bin/sh
# openroad takes no script arguments, so the shell hands them over in SCRIPT_ARGS \
exec env SCRIPT_ARGS="$*" openroad -no_init -no_splash -threads 4 -exit "$0"

set name views
source [file join [file dirname [file normalize [info script]]] common.tcl]
set options [parse_options {--level "" --corner "" --spef "" --lib "" --lef "" --db ""}]
set level [dict get $options --level]
if {$level ni {pcs_lane pcs_tile}} {
  finish "unknown level $level"
}
if {[dict get $options --db] eq ""} {
  dict set options --db build/$level/6_final.odb
}
require_files [dict get $options --db]
set lib [dict get $options --lib]
set lef [dict get $options --lef]
if {$lib eq "" && $lef eq ""} {
  finish "give --lib, --lef or both"
}

if {$lef ne ""} {
  if {[catch {
    read_db [dict get $options --db]
    file mkdir [file dirname $lef]
    write_abstract_lef -bloat_occupied_layers $lef
  } message]} {
    finish "abstract of $level: $message"
  }
  require_files $lef
  puts "$name: $lef from [dict get $options --db]"
}

# the lane's approach (flow/scripts/abstract.tcl), one corner a session, or every view gets the slow corner's
# clock-to-output
if {$lib ne ""} {
  set corner [dict get $options --corner]
  require_files [dict get $options --spef]
  if {[catch {
    read_corner $level $corner
    if {$lef eq ""} {
      read_db [dict get $options --db]
    }

    # no input drivers, because the clock port's own driver would be counted into every arc
    proc set_driving_cell {args} {}
    set ::clock_tree_built 1
    read_sdc constraints/${level}_func.sdc

    # one view serves both modes, since scan_clk reaches every register through the clock muxes
    unset_case_analysis [get_ports scan_mode]
    unset_case_analysis [get_ports scan_en]
    if {$level eq "pcs_tile"} {
      unset_case_analysis [get_ports scan_clk]
    }
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
    set_propagated_clock [all_clocks]
    read_spef [dict get $options --spef]
    file mkdir [file dirname $lib]
    write_timing_model -library_name ${level}_$corner -cell_name $level $lib
  } message]} {
    finish "timing model of $level at $corner: $message"
  }
  require_files $lib
  puts "$name: $lib at $corner from [dict get $options --db] and [dict get $options --spef]"
}
finish ""
