# the ECO's route, in a session of its own on the placed database of eco/lock_lost.tcl (PCS_DB): the nets
# that eco/access.py lists (PCS_ECO_ACCESS) and those that stopped an earlier attempt (PCS_ECO_RETRY) lose
# their wires too, global route takes every net without wires, and the detailed router the whole tile
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PCS_DB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

proc listed {file} {
  set names {}
  if {[file exists $file]} {
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
      if {[string trim $line] ne ""} {
        lappend names [lindex [split [string trim $line] " "] 0]
      }
    }
    close $handle
  }
  return $names
}
set cleared 0
foreach name [concat [listed $::env(PCS_ECO_ACCESS)] [listed $::env(PCS_ECO_RETRY)]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1318 "Net $name of the route lists is not in the database."
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 1319 "Route attempt $::env(PCS_ECO_ATTEMPT): $cleared more nets cleared."

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.2
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
# global route takes a routed net as it stands and routes only the nets without wires; an incremental
# route from a database read back crashed (updateDirtyRoutes)
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_lock_lost_congestion.rpt -verbose
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_lock_lost_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
  # the error names only its code, and the pin is in the log line before it; its net goes on the retry
  # list, and the stage starts a new attempt from the placed database
  set handle [open $::env(PCS_ECO_LOG)]
  set found [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} [read $handle]]
  close $handle
  if {[llength $found] == 0} {
    utl::error FLW 1320 "Detailed route stopped: $message"
  }
  lassign [lrange $found end-2 end] unused name pin
  set net [[[$block findInst $name] findITerm $pin] getNet]
  set handle [open $::env(PCS_ECO_RETRY) a]
  puts $handle "[$net getName] $name/$pin attempt $::env(PCS_ECO_ATTEMPT)"
  close $handle
  utl::warn FLW 1317 "Detailed route attempt $::env(PCS_ECO_ATTEMPT) stopped at $name/$pin; [$net getName] is routed afresh in the next."
  exit 3
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_lock_lost_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(PCS_OUT)
