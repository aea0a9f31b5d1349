# hold repair on the routed database, one mode a session, then a fresh detailed route
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PCS_DB)
set block [ord::get_db_block]
set level [$block getName]
set step $::env(PCS_ECO_STEP)
source $::env(PLATFORM_DIR)/setRC.tcl

# extraction drops the router's patch wires, so it runs in a session of its own, after the database is saved
if {$step eq "extract"} {
  # the scan stitch named its port buffers with an unescaped inner index, which the extractor's names
  # don't match, so those cells and nets would lose their parasitics
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regexp {(^|[^\\])\[[0-9]+\][^\[]} [$object getName]]} {
      $object rename [regsub -all {[][]+} [$object getName] _]
    }
  }
  remove_fillers
  orfs_write_db $::env(PCS_OUT)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(PCS_SPEF)
  exit
}

# the router runs afresh on every net, because an incremental route around the new cells left
# M1 and M2 spacing markers that its iterations did not clear
if {$step eq "route"} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  source $::env(PROJECT_DIR)/flow/scripts/pre_global_route.tcl
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  orfs_write_db $::env(PCS_OUT)
  exit
}

# hold repair in one mode on the extracted parasitics; nets split by an earlier step have none
read_spef $::env(PCS_SPEF)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/${level}_$step.sdc
if {$step eq "shift"} {
  # scan_en is freed so that registers behind the clock gates are timed too
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}
set_propagated_clock [all_clocks]
proc slacks {} {
  return [format "setup %.1f ps, hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
utl::info FLW 952 "$step before: [slacks]"

# the setup slack at every cell's outputs in this mode, for the other mode's threshold-voltage swaps
if {[info exists ::env(PCS_ECO_SLACKS)]} {
  source $::env(PROJECT_DIR)/flow/scripts/eco_swap.tcl
  ::write_setup_slacks $::env(PCS_ECO_SLACKS)
}

# repair by threshold-voltage swaps alone, which leave every cell and wire where it is
if {[info exists ::env(PCS_ECO_SWAP_OTHER)]} {
  source $::env(PROJECT_DIR)/flow/scripts/eco_swap.tcl
  # a setup miss first, by swaps to faster twins, while hold keeps its margin
  set kept 0
  if {[sta::worst_slack_cmd max] < 0} {
    set kept [::eco_swap_setup $::env(PCS_ECO_SETUP_MARGIN) $::env(PCS_ECO_HOLD_MARGIN) $::env(PCS_ECO_SWAP_LOG)]
    utl::info FLW 974 "$step after the setup swaps: [slacks]"
  }
  incr kept [::eco_swap_hold $::env(PCS_ECO_HOLD_MARGIN) $::env(PCS_ECO_SETUP_MARGIN) $::env(PCS_ECO_SWAP_OTHER) \
    $::env(PCS_ECO_SWAP_LOG)]
  utl::info FLW 953 "$step after: [slacks]"
  utl::info FLW 973 "$step ECO swapped $kept cells."
  orfs_write_db $::env(PCS_OUT)
  exit
}

set original {}
foreach inst [$block getInsts] {
  dict set original [$inst getName] [[$inst getMaster] getName]
}
# the repair's first pass goes down its list of endpoints under the margin, a buffer or more each,
# while its progress table shows the worst one, which setup may hold where it is; it gets a buffer
# budget, and running out of it is reported and not fatal
# a setup miss on the routed database is repaired by sizing alone, since new buffers would split nets
# whose extracted parasitics the session holds; the tile's decoder input path came out of routing
# 20 ps short, where global route had estimated +0.7 ps
if {$::env(PCS_ECO_BUFFER_PERCENT) != 0 && [sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin $::env(PCS_ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -verbose
  utl::info FLW 954 "$step after setup repair: [slacks]"
}
if {$::env(PCS_ECO_BUFFER_PERCENT) == 0} {
  utl::info FLW 962 "$step: hold repair is off."
} elseif {[catch {repair_timing -hold -hold_margin $::env(PCS_ECO_HOLD_MARGIN) -max_buffer_percent $::env(PCS_ECO_BUFFER_PERCENT) -verbose} message]} {
  utl::warn FLW 961 "Hold repair stopped: $message"
}
utl::info FLW 953 "$step after: [slacks]"

# only the new buffers and the resized cells move
set added {}
set resized 0
foreach inst [$block getInsts] {
  if {![dict exists $original [$inst getName]]} {
    lappend added $inst
  } elseif {[dict get $original [$inst getName]] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $original [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
utl::info FLW 950 "$step ECO added [llength $added] cells."
utl::info FLW 955 "$step ECO resized $resized cells."
orfs_write_db $::env(PCS_OUT)
