# the ECO's slew repair on the routed, extracted and measured tile (PCS_DB, with PCS_SPEF), by
# threshold-voltage swaps of the new cells alone, in a session of its own at the check step
#
# The edit's design-rule repair times the new nets by placement parasitics. In the second release run
# of release 1.2 the routed tile read 0.338 and 0.332 ns of slew at SS on two new nets, each an INVx1
# of a cone driving one load about 48 um away, against the data slew limit of 0.32 ns. A twin one step
# faster in threshold voltage (RVT to LVT, LVT to SLVT) has the same LEF view, pin shapes and size
# (see flow/scripts/eco_swap.tcl), so a swap of such a driver moves no cell and no wire, the routed
# database and its parasitics stand, and no route follows. The stage measures both modes again
# afterwards, with their hold, and the sign-off run reads the slew.
#
# Each round swaps the driver of every net with a pin over PCS_ECO_SLEW_TARGET (in ps, the Liberty
# time unit) at the slow corner. A net whose driver is a start cell, or has no faster twin, stops the
# stage, since a start cell keeps its master and any other repair would need a route.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PCS_DB)
set block [ord::get_db_block]
set level [$block getName]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(PCS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/${level}_func.sdc
set_propagated_clock [all_clocks]

set target $::env(PCS_ECO_SLEW_TARGET)
set original {}
foreach name [split [read [open $::env(PCS_ECO_ORIGINAL)]]] {
  if {$name ne ""} {
    dict set original $name 1
  }
}

# the twin one step faster in threshold voltage, or "" where there is none
proc faster_master {name} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $name -> base vt]} {
    return ""
  }
  set next [dict get {R L L SL SL ""} $vt]
  if {$next eq ""} {
    return ""
  }
  set twin ${base}_ASAP7_75t_$next
  if {[[ord::get_db] findMaster $twin] eq "NULL" || [sta::find_liberty_cell $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# the nets that a new cell connects, once each, as the timer's objects
set nets {}
foreach inst [get_cells *] {
  if {[dict exists $original [[sta::sta_to_db_inst $inst] getName]]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [[sta::sta_to_db_net $net] getSigType] eq "SIGNAL"} {
      dict set nets [get_full_name $net] $net
    }
  }
}
if {![dict size $nets]} {
  utl::error FLW 1324 "Slew repair found no net of a new cell."
}

# the worst slew in ps over a net's pins at every corner; a pin without a slew stops the stage
proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      utl::error FLW 1325 "Slew repair read no slew at [get_full_name $pin]."
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

set log [open $::env(PCS_ECO_SLEW_LOG) w]
set swapped 0
set stopped ""
for {set round 1} {$round <= 3} {incr round} {
  set over {}
  dict for {name net} $nets {
    set slew [net_slew $net]
    if {$slew > $target} {
      lappend over [list $net $slew]
    }
  }
  utl::info FLW 1321 "Slew repair round $round: [llength $over] nets of new cells over $target ps."
  if {![llength $over]} {
    break
  }
  foreach item $over {
    lassign $item net slew
    set driver_pin [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver_pin] != 1} {
      set stopped "[get_full_name $net] ([format %.1f $slew] ps) has no single cell driver"
      break
    }
    set driver_cell [get_cells -of_objects $driver_pin]
    set driver [sta::sta_to_db_inst $driver_cell]
    if {[dict exists $original [$driver getName]]} {
      set stopped "[get_full_name $net] ([format %.1f $slew] ps) is driven by the start cell [$driver getName]"
      break
    }
    set from [[$driver getMaster] getName]
    set to [faster_master $from]
    if {$to eq ""} {
      set stopped "[get_full_name $net] ([format %.1f $slew] ps): its driver [$driver getName] ($from) has no faster twin"
      break
    }
    replace_cell $driver_cell [sta::find_liberty_cell $to]
    set after [net_slew $net]
    puts $log [format "round %d %s %s -> %s: %s slew %.1f to %.1f ps" $round [$driver getName] $from $to \
      [get_full_name $net] $slew $after]
    incr swapped
  }
  if {$stopped ne ""} {
    break
  }
}
close $log
if {$stopped eq ""} {
  set left 0
  dict for {name net} $nets {
    if {[net_slew $net] > $target} {
      incr left
    }
  }
  if {$left} {
    set stopped "$left nets still over $target ps after three rounds"
  }
}
if {$stopped ne ""} {
  utl::error FLW 1322 "Slew repair stopped: $stopped."
}
utl::info FLW 1323 "Slew repair: $swapped drivers swapped to a faster twin."
orfs_write_db $::env(PCS_OUT)
