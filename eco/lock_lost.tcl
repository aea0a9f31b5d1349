# release 1.2's cones on release 1.1's routed tile
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PCS_DB)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PCS_ECO_PATCH)

proc fail {message} {
  utl::error FLW 1301 $message
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# every start cell keeps its place; only the cells made here may move
set original {}
foreach inst [$block getInsts] {
  dict set original [$inst getName] 1
}
set handle [open $::env(PCS_ECO_ORIGINAL) w]
puts $handle [join [dict keys $original] "\n"]
close $handle

remove_fillers
utl::info FLW 1311 "Fillers removed."

# nets of the patch: new ones by name, register outputs by register, ports after their input buffer
set touched {}
set created {}
proc patch_net {source} {
  global block touched
  lassign $source kind name pin
  switch $kind {
    n {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      dict set ::created $name 1
    }
    r {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fail "register $name of the patch is not in the database"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        fail "$name/$pin is unconnected"
      }
    }
    p {
      set port [$block findBTerm $name]
      if {$port eq "NULL"} {
        fail "port $name of the patch is not in the database"
      }
      set net [$port getNet]
      set loads [loads_of $net]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[lindex $loads 0] getInst] findITerm Y]
        set net [$net getNet]
      }
    }
    default {
      fail "unknown patch net $source"
    }
  }
  dict set touched [$net getName] 1
  return $net
}

# new registers first, since the cones read them
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name kind master root
  if {$kind ne "new"} {
    continue
  }
  set inst [odb::dbInst_create $block $scan_master $name]
  [$inst findITerm QN] connect [odb::dbNet_create $block "eco_q_[llength $new_registers]"]
  lappend new_registers $inst
}

utl::info FLW 1313 "New registers made."
# cone cells
set added {}
foreach entry $eco_gates {
  lassign $entry name master inputs outputs
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    fail "no master $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  foreach {pin net} $outputs {
    [$inst findITerm $pin] connect [patch_net [list n $net]]
  }
  foreach {pin source} $inputs {
    [$inst findITerm $pin] connect [patch_net $source]
  }
  lappend added $inst
}

utl::info FLW 1314 "Cone cells made."
# the changed registers take their new cones; the old ones are swept below
set swept_nets {}
foreach entry $eco_registers {
  lassign $entry name kind master root
  set inst [$block findInst $name]
  set data [$inst findITerm D]
  set old [$data getNet]
  if {$old ne "NULL"} {
    $data disconnect
    lappend swept_nets $old
  }
  $data connect [patch_net $root]
}

utl::info FLW 1315 "Registers rewired."
# dead gates, back from the old register inputs to registers, macros and the clock tree; nets are held
# by name, since a net met twice may be gone the second time
set removed {}
set stripped {}
set pending {}
foreach net $swept_nets {
  lappend pending [$net getName]
}
while {[llength $pending] > 0} {
  set name [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|TIE)} [$master getName]]
        || [string match clk* [$inst getName]] || [dict exists $touched $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
        lappend pending [$input getName]
        dict set stripped [$input getName] 1
      }
    }
    set box [$inst getBBox]
    lappend removed [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 1302 "ECO swept [llength $removed] cells of the old cones."
set handle [open $::env(PCS_ECO_REMOVED) w]
foreach entry [lsort -index 0 $removed] {
  puts $handle [join $entry]
}
close $handle

# first places: each new cell at the mean of the pins that it connects, the old cells fixed, so that the
# cones settle between the registers that they read and the ones that they feed
set movable {}
foreach inst [concat $new_registers $added] {
  dict set movable [$inst getName] 1
}
set rewired {}
foreach entry $eco_registers {
  dict set rewired [lindex $entry 0] 1
}
proc neighbours {inst} {
  global movable rewired
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} {
        continue
      }
      if {[dict exists $movable [$cell getName]]} {
        lappend found [list m [$cell getName]]
      } elseif {[$other isOutputSignal] || [dict exists $rewired [$cell getName]]} {
        lappend found [list f {*}[center $cell]]
      }
    }
  }
  return $found
}
set links {}
set sum_x 0.0
set sum_y 0.0
set fixed_count 0
dict for {name unused} $movable {
  set points [neighbours [$block findInst $name]]
  dict set links $name $points
  foreach point $points {
    if {[lindex $point 0] eq "f"} {
      set sum_x [expr {$sum_x + [lindex $point 1]}]
      set sum_y [expr {$sum_y + [lindex $point 2]}]
      incr fixed_count
    }
  }
}
set middle [list [expr {$sum_x / $fixed_count}] [expr {$sum_y / $fixed_count}]]
set place {}
dict for {name points} $links {
  set x 0.0
  set y 0.0
  set count 0
  foreach point $points {
    if {[lindex $point 0] eq "f"} {
      set x [expr {$x + [lindex $point 1]}]
      set y [expr {$y + [lindex $point 2]}]
      incr count
    }
  }
  dict set place $name [expr {$count ? [list [expr {$x / $count}] [expr {$y / $count}]] : $middle}]
}
for {set round 0} {$round < 40} {incr round} {
  set next {}
  dict for {name points} $links {
    set x 0.0
    set y 0.0
    foreach point $points {
      if {[lindex $point 0] eq "f"} {
        set x [expr {$x + [lindex $point 1]}]
        set y [expr {$y + [lindex $point 2]}]
      } else {
        lassign [dict get $place [lindex $point 1]] other_x other_y
        set x [expr {$x + $other_x}]
        set y [expr {$y + $other_y}]
      }
    }
    set count [llength $points]
    dict set next $name [expr {$count ? [list [expr {$x / $count}] [expr {$y / $count}]] : [dict get $place $name]}]
  }
  set place $next
}
set core [$block getCoreArea]
dict for {name point} $place {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set x [expr {int([lindex $point 0]) - [$master getWidth] / 2}]
  set y [expr {int([lindex $point 1]) - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# a register or port net that the cones load more than once, or at a new load more than
# PCS_ECO_TAP_DISTANCE um from its driver, gets a buffer of its own beside the driver, so that the repair
# can buffer the new loads while the routed net keeps its wires with one short load more; where the taps
# took only nets loaded more than once, nets held from the repair with one far load read up to 0.61 ns
# of slew against 0.32 (development run, run record Release 1.2, functional ECO)
set tap_distance [ord::microns_to_dbu $::env(PCS_ECO_TAP_DISTANCE)]
set taps 0
dict for {name unused} $touched {
  if {[dict exists $created $name]} {
    continue
  }
  set net [$block findNet $name]
  set driver [driver_of $net]
  set new_loads {}
  set far 0
  foreach iterm [loads_of $net] {
    set cell [$iterm getInst]
    if {![dict exists $original [$cell getName]]} {
      lappend new_loads $iterm
      if {$driver ne "" && [distance [center $cell] [center [$driver getInst]]] > $tap_distance} {
        set far 1
      }
    }
  }
  if {[llength $new_loads] < 2 && !$far} {
    continue
  }
  set tap [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "eco_tap_$taps"]
  set tap_net [odb::dbNet_create $block "eco_tap_net_$taps"]
  dict set created [$tap_net getName] 1
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $tap_net
  }
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $tap_net
  set master [$tap getMaster]
  if {$driver ne ""} {
    lassign [center [$driver getInst]] x y
  } else {
    lassign [center [[lindex $new_loads 0] getInst]] x y
  }
  $tap setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $tap setPlacementStatus PLACED
  dict set movable [$tap getName] 1
  incr taps
}
utl::info FLW 1316 "ECO added $taps buffers beside registers and ports that the cones load more than once or far away."

# the new registers: clock from the nearest core_clk leaf with room under the leaf cap, scan enable
# from the nearest core register, and one link of a top core chain cut to take them
set leaves {}
set core_registers {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_*_core_root_clk_regs [$net getName]]} {
    lappend leaves $net
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_L" && ![dict exists $movable [$inst getName]]} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [string match clknet_leaf_*_core_root_clk_regs [$clock getName]]} {
      lappend core_registers $inst
    }
  }
}
set leaf_cap $::env(PCS_LEAF_PINS)
foreach inst $new_registers {
  set here [center $inst]
  set best ""
  foreach net $leaves {
    if {[llength [loads_of $net]] >= $leaf_cap} {
      continue
    }
    set gap [distance $here [center [[driver_of $net] getInst]]]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    fail "no core_clk leaf with room for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  utl::info FLW 1303 [format "%s clocked from %s, %d pins, %.1f um away." [$inst getName] [$best getName] \
    [llength [loads_of $best]] [ord::dbu_to_microns $best_gap]]
}
set here [center [lindex $new_registers 0]]
set nearest ""
foreach inst $core_registers {
  set gap [distance $here [center $inst]]
  if {$nearest eq "" || $gap < $nearest_gap} {
    set nearest $inst
    set nearest_gap $gap
  }
}
set scan_enable [[$nearest findITerm SE] getNet]
set link [[$nearest findITerm SI] getNet]
[$nearest findITerm SI] disconnect
foreach inst $new_registers {
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect $link
  set link [[$inst findITerm QN] getNet]
}
[$nearest findITerm SI] connect $link
utl::info FLW 1304 "New registers stitched ahead of [$nearest getName], [format %.1f [ord::dbu_to_microns $nearest_gap]] um away."
set handle [open $::env(PCS_ECO_CHAIN) w]
puts $handle "ahead_of [$nearest getName]"
foreach inst $new_registers {
  puts $handle "register [$inst getName]"
}
close $handle

# legal places for the new cells alone
proc legalize {} {
  global block original
  foreach inst [$block getInsts] {
    if {[dict exists $original [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $original [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
legalize
utl::info FLW 1305 "ECO placed [dict size $movable] cells."

# repair on placement parasitics of the new nets, with every start cell and every net that the patch
# does not touch held, so that only the patch is buffered and sized
set ::clock_tree_built 1
read_sdc $::env(PCS_SDC)
set_propagated_clock [all_clocks]
# the changed registers stay free, since a buffer can't go ahead of a held pin; any start cell that the
# repair resizes anyway gets its master back afterwards
set masters {}
foreach inst [$block getInsts] {
  if {[dict exists $original [$inst getName]]} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {![dict exists $rewired [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
# the registers and ports that the cones read keep their nets as they are routed, with one load more
foreach net [$block getNets] {
  if {![dict exists $created [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
# placement parasitics for the new nets, the routed ones of the frozen tile for every other net
estimate_parasitics -placement
read_spef $::env(PCS_SPEF)
if {[info exists ::env(PCS_ECO_PLACED)]} {
  write_db $::env(PCS_ECO_PLACED)
}
report_checks -path_delay max -group_path_count 3 -format full -fields {fanout cap slew} -digits 1
utl::info FLW 1306 [format "Before repair: setup %.1f ps, hold %.1f ps." [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
repair_design -max_wire_length $::env(PCS_MAX_WIRE_LENGTH) -slew_margin $::env(PCS_GRT_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(PCS_GRT_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -verbose
report_checks -path_delay max -group_path_count 3 -format full -fields {fanout cap slew} -digits 1
if {[catch {repair_timing -hold -hold_margin $::env(PCS_GRT_HOLD_MARGIN) -verbose} message]} {
  utl::warn FLW 1307 "Hold repair stopped: $message"
}
set restored 0
dict for {name master} $masters {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [$db findMaster $master]
    incr restored
  }
}
utl::info FLW 1308 [format "After repair: setup %.1f ps, hold %.1f ps; %d start cells given their masters back." \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] $restored]
legalize
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# nets that the patch made or changed lose their wires and are routed again
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set changed [expr {[dict exists $touched [$net getName]] || [dict exists $stripped [$net getName]]}]
  foreach iterm [$net getITerms] {
    if {![dict exists $original [[$iterm getInst] getName]]} {
      set changed 1
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 1309 "ECO cleared the wires of $rerouted nets."
# the routes start in sessions of their own from this database (eco/route.tcl), since a detailed route
# that stopped in a session left that session's later attempts with another start
orfs_write_db $::env(PCS_OUT)
