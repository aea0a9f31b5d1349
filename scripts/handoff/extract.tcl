#!/bin/sh
# openroad takes no script arguments, so the shell hands them over in SCRIPT_ARGS \
exec env SCRIPT_ARGS="$*" openroad -no_init -no_splash -threads 4 -exit "$0"

set name extract
source [file join [file dirname [file normalize [info script]]] common.tcl]
set options [parse_options {--db "" --corner "" --out ""}]
set code [corner_code [dict get $options --corner]]
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
require_files [dict get $options --db] $rules

# cut resistance in ohms, as the sign-off extraction sets it; the kit's technology LEF has none
set cuts {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

if {[catch {
  read_db [dict get $options --db]
  dict for {layer ohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 $code
  extract_parasitics -ext_model_file $rules
  file mkdir [file dirname [dict get $options --out]]
  write_spef [dict get $options --out]
} message]} {
  finish "extraction of [dict get $options --db] at $code: $message"
}
if {![file isfile [dict get $options --out]] || [file size [dict get $options --out]] == 0} {
  finish "[dict get $options --out] was not written"
}
puts "$name: [dict get $options --db] at $code with $rules, one model for every corner"
finish ""
