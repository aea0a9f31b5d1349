# Hold and setup repair on the routed database by threshold-voltage swaps alone, sourced by eco.tcl.
#
# An ASAP7 cell and its twins of the other threshold voltages have the same LEF view, pin shapes and
# size; only the implant layers of the layout differ. A swap to a slower twin (SLVT to LVT, LVT to RVT)
# therefore adds delay on a hold path without moving a cell or touching a wire, and the routed database
# and its extracted parasitics stand: no detailed route follows. A buffer would split a net and send the
# whole level through the router again (about 1,700 s at the tile in release 1.1's run).
#
# Only cells on the data part of a path that misses the hold margin are swapped: from the endpoint back
# to the launching register or hardened block, whose clock pins and clock network are never touched.
# A swap is kept only when it raises the endpoint's hold slack, when this mode's worst setup slack stays
# at or above the lower of its value before the swap and the setup margin, and when the other mode's setup
# slack at the cell, read from that mode's session (write_setup_slacks), stays at or above the same bound
# after the delay that the swap added here.

# the twin one step slower in threshold voltage, or "" where there is none
proc ::eco_slower_master {name} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $name -> base vt]} {
    return ""
  }
  set next [dict get {SL L L R R ""} $vt]
  if {$next eq ""} {
    return ""
  }
  set twin ${base}_ASAP7_75t_$next
  if {[[ord::get_db] findMaster $twin] eq "NULL" || [sta::find_liberty_cell $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# the worst setup slack, in ps, at a cell's output pins in this session's mode; 1e6 where untimed
proc ::eco_setup_slack {inst} {
  set worst 1e6
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc ::eco_worst_setup {} {
  return [expr {[sta::worst_slack_cmd max] * 1e12}]
}

# setup slack in ps of every standard cell's outputs under 1 ns, one "slack name" line each
proc ::write_setup_slacks {file} {
  set handle [open $file w]
  set count 0
  foreach inst [get_cells *] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {[[$db_inst getMaster] isBlock] || [[$db_inst getMaster] getType] ne "CORE"} {
      continue
    }
    set slack [::eco_setup_slack $inst]
    if {$slack < 1000} {
      puts $handle "[format %.2f $slack] [$db_inst getName]"
      incr count
    }
  }
  close $handle
  utl::info FLW 970 "Setup slacks of $count cells written to $file."
}

# the cells that may be swapped on the data part of a hold path, from the endpoint back, as
# {instance name} pairs of the timer's instance and the database's name
proc ::eco_path_cells {path_end} {
  set cells {}
  set names {}
  # the path's pins come from the endpoint back to the clock's source
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} {
      break
    }
    if {![$pin is_driver]} {
      continue
    }
    set inst [$pin instance]
    set db_inst [sta::sta_to_db_inst $inst]
    set master [$db_inst getMaster]
    if {[$master isBlock]} {
      break
    }
    set name [$db_inst getName]
    if {$name ni $names} {
      lappend names $name
      lappend cells [list $inst $name]
    }
    # the launching register ends the data part
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
      break
    }
  }
  return $cells
}

proc ::eco_endpoint_slack {pin} {
  set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return 1e6
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# swaps on every endpoint under the hold margin, round after round until none gains; returns the count
proc ::eco_swap_hold {margin setup_margin other_file log_file} {
  set other {}
  set handle [open $other_file]
  while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+) (\S+)$} $line -> slack name] || ![string is double -strict $slack]} {
      error "eco_swap_hold: unparsed line in $other_file: $line"
    }
    dict set other $name $slack
  }
  close $handle
  # the other mode's worst setup slack, from its cells' outputs
  set other_worst 1e6
  dict for {name slack} $other {
    set other_worst [expr {min($other_worst, $slack)}]
  }
  set other_bound [expr {min($other_worst, $setup_margin)}]
  set log [open $log_file a]
  set kept 0
  set tried 0
  set db_block [ord::get_db_block]
  for {set round 1} {$round <= 20} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $ends]} {
      break
    }
    set gained 0
    set end_pins {}
    set cell_lists {}
    foreach end $ends {
      lappend end_pins [$end pin]
      lappend cell_lists [::eco_path_cells $end]
    }
    foreach end_pin $end_pins cells $cell_lists {
      set end_name [get_full_name $end_pin]
      set slack [::eco_endpoint_slack $end_pin]
      foreach cell $cells {
        if {$slack >= $margin} {
          break
        }
        lassign $cell inst name
        set from [[[sta::sta_to_db_inst $inst] getMaster] getName]
        set to [::eco_slower_master $from]
        if {$to eq ""} {
          continue
        }
        incr tried
        set worst [::eco_worst_setup]
        set bound [expr {min($worst, $setup_margin)}]
        set here [::eco_setup_slack $inst]
        replace_cell $inst [sta::find_liberty_cell $to]
        set delta [expr {max(0.0, $here - [::eco_setup_slack $inst])}]
        set theirs [expr {[dict exists $other $name] ? [dict get $other $name] : 1e6}]
        set after [::eco_endpoint_slack $end_pin]
        set reason ""
        if {$after < $slack + 0.05} {
          set reason "no hold gained"
        } elseif {[::eco_worst_setup] < $bound} {
          set reason "setup here"
        } elseif {$theirs - $delta < $other_bound} {
          set reason "setup in the other mode"
        }
        if {$reason ne ""} {
          replace_cell $inst [sta::find_liberty_cell $from]
          puts $log [format "round %d %s %s -> %s: undone, %s" $round $name $from $to $reason]
          continue
        }
        if {[dict exists $other $name]} {
          dict set other $name [expr {$theirs - $delta}]
        }
        puts $log [format "round %d %s %s -> %s: %s hold %.1f to %.1f ps, setup here %.1f ps less" \
          $round $name $from $to $end_name $slack $after $delta]
        set slack $after
        incr kept
        incr gained
      }
    }
    set names $end_pins
    utl::info FLW 971 "Threshold-voltage swaps, round $round: [llength $names] endpoints under the margin, $gained swaps kept."
    if {!$gained} {
      break
    }
  }
  close $log
  utl::info FLW 972 "Threshold-voltage swaps: $kept kept of $tried tried."
  return $kept
}

# Setup repair on the routed database by swaps to the faster twin (RVT to LVT, LVT to SLVT), for the same
# reason: no cell moves and no wire is touched. Each cell on the data part of a path under the setup
# margin, the launching register included, may be swapped; a swap is kept when the endpoint's setup slack
# rises and this mode's worst hold slack stays at or above the lower of its value and the hold margin.
# The other mode is measured afresh after the swaps, and a miss there sends the level to the buffer repair.

proc ::eco_faster_master {name} {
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

# standard cells that drive the data part of a setup path, from the endpoint back to the launching
# register, which is included, as {instance name} pairs
proc ::eco_setup_path_cells {path_end} {
  set cells {}
  set names {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} {
      break
    }
    if {![$pin is_driver]} {
      continue
    }
    set inst [$pin instance]
    set db_inst [sta::sta_to_db_inst $inst]
    set master [$db_inst getMaster]
    if {[$master isBlock]} {
      break
    }
    set name [$db_inst getName]
    if {$name ni $names} {
      lappend names $name
      lappend cells [list $inst $name]
    }
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
      break
    }
  }
  return $cells
}

proc ::eco_endpoint_setup {pin} {
  set ends [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return 1e6
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

proc ::eco_worst_hold {} {
  return [expr {[sta::worst_slack_cmd min] * 1e12}]
}

# swaps on every endpoint under the setup margin, round after round until none gains; returns the count
proc ::eco_swap_setup {margin hold_margin log_file} {
  set log [open $log_file a]
  set kept 0
  set tried 0
  for {set round 1} {$round <= 10} {incr round} {
    set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $ends]} {
      break
    }
    set gained 0
    set end_pins {}
    set cell_lists {}
    foreach end $ends {
      lappend end_pins [$end pin]
      lappend cell_lists [::eco_setup_path_cells $end]
    }
    foreach end_pin $end_pins cells $cell_lists {
      set end_name [get_full_name $end_pin]
      set slack [::eco_endpoint_setup $end_pin]
      foreach cell $cells {
        if {$slack >= $margin} {
          break
        }
        lassign $cell inst name
        set from [[[sta::sta_to_db_inst $inst] getMaster] getName]
        set to [::eco_faster_master $from]
        if {$to eq ""} {
          continue
        }
        incr tried
        set bound [expr {min([::eco_worst_hold], $hold_margin)}]
        replace_cell $inst [sta::find_liberty_cell $to]
        set after [::eco_endpoint_setup $end_pin]
        set reason ""
        if {$after < $slack + 0.05} {
          set reason "no setup gained"
        } elseif {[::eco_worst_hold] < $bound} {
          set reason "hold here"
        }
        if {$reason ne ""} {
          replace_cell $inst [sta::find_liberty_cell $from]
          puts $log [format "setup round %d %s %s -> %s: undone, %s" $round $name $from $to $reason]
          continue
        }
        puts $log [format "setup round %d %s %s -> %s: %s setup %.1f to %.1f ps" $round $name $from $to $end_name $slack $after]
        set slack $after
        incr kept
        incr gained
      }
    }
    utl::info FLW 975 "Threshold-voltage setup swaps, round $round: [llength $end_pins] endpoints under the margin, $gained swaps kept."
    if {!$gained} {
      break
    }
  }
  close $log
  utl::info FLW 976 "Threshold-voltage setup swaps: $kept kept of $tried tried."
  return $kept
}
