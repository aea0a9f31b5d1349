source $::env(PROJECT_DIR)/flow/scripts/trunk_clock.tcl
source $::env(PROJECT_DIR)/flow/scripts/tree_report.tcl

set block [ord::get_db_block]
set ::trunk_pad_cell BUFx2_ASAP7_75t_SL
set ::trunk_pads 0

# leaf nets below a root: nets that reach registers and no further buffer, through clock gates where asked
proc trunk_leaves {root through_gates} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    set branches 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match ICG* $name]} {
        if {$through_gates} {
          lappend queue [[$inst findITerm GCLK] getNet]
          incr branches
        }
      } elseif {[string match BUF* $name]} {
        # the tree builder's dummy loads are buffers with no output net
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
          incr branches
        }
      } else {
        incr sinks
      }
    }
    if {$sinks && !$branches} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc trunk_nearest {candidates x y} {
  set best ""
  foreach candidate $candidates {
    lassign $candidate net net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  return [list $nearest $best]
}

# SRAMs back on the register tree, each with a buffer of its own on the net that feeds the nearest leaf buffer,
# so that it sees the same number of stages as the registers and loads no leaf
set core_root [[[$block findInst u_core_clock_mux.u_cell] findITerm Y] getNet]
set leaves [lmap net [trunk_leaves $core_root 0] {list $net {*}[trunk_xy [$net getFirstOutput]]}]
set srams 0
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set clk [$inst findITerm clk]
  if {[$clk getNet] ne "NULL"} {
    utl::error FLW 1220 "[$inst getName] kept its clock through the tree builder."
  }
  lassign [trunk_xy $clk] x y
  lassign [trunk_nearest $leaves $x $y] leaf distance
  set parent [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]

  set box [$inst getBBox]
  set west [ord::dbu_to_microns [$box xMin]]
  set east [ord::dbu_to_microns [$box xMax]]
  set x [expr {abs($x - $west) < abs($x - $east) ? $west - 1.5 : $east + 1.5}]
  $clk connect [trunk_buffer trunk_sram_$srams $x $y $parent]
  incr srams
  utl::info FLW 1221 [format "%s clocked from %s, beside %s, %.1f um away." [$inst getName] [$parent getName] [$leaf getName] $distance]
}
if {!$srams} {
  utl::error FLW 1222 "No SRAM found in the tile."
}

# the flow's constraints give every clock, scan_clk included, with the tree propagated
set ::clock_tree_built 1
read_sdc $::env(PCS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# the top's registers of each domain, since scan_clk reaches both
set sinks [trunk_top_sinks]
set core_sinks {}
set cfg_sinks {}
foreach sink $sinks {
  if {[trunk_arrival $sink core_clk slow] ne ""} {
    lappend core_sinks $sink
  } elseif {[trunk_arrival $sink cfg_clk slow] ne ""} {
    lappend cfg_sinks $sink
  }
}
utl::info FLW 1226 "[llength $core_sinks] core_clk and [llength $cfg_sinks] cfg_clk clock pins in the top."

# delay buffers in front of a pin, placed at the pin
proc trunk_pad_once {iterm} {
  set net [$iterm getNet]
  lassign [trunk_xy $iterm] x y
  $iterm disconnect
  $iterm connect [trunk_buffer trunk_pad_[incr ::trunk_pads] $x $y $net $::trunk_pad_cell]
}

proc trunk_unpad_once {iterm} {
  set pad [[$iterm getNet] getFirstOutput]
  if {$pad eq "NULL" || ![string match trunk_pad_* [[$pad getInst] getName]]} {
    return 0
  }
  set pad [$pad getInst]
  set output [[$pad findITerm Y] getNet]
  set input [[$pad findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
  $iterm connect $input
  return 1
}

# delay buffers in front of a pin until its arrival at the slow corner reaches the target in ps, or fewer
# where it is late; the tree builder ignores latency settings, so each branch is balanced here at its root
proc trunk_pad {iterm clock target} {
  set pin [sta::find_pin [$iterm getName]]
  sta::worst_slack_cmd max
  set now [trunk_arrival $pin $clock slow]
  set start $now
  set step $::trunk_step
  set added 0
  while {$now - $target > $step / 2 && [trunk_unpad_once $iterm]} {
    incr added -1
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set now [trunk_arrival $pin $clock slow]
  }
  while {$target - $now > $step / 2} {
    incr added
    if {$added > 40} {
      utl::error FLW 1223 [format "%s is still %.1f ps early after 40 delay buffers." [$iterm getName] [expr {$target - $now}]]
    }
    trunk_pad_once $iterm

    # the first buffer takes over the branch's long wire, whose estimate is lost when its pins change;
    # the later ones stand beside it, with next to no wire
    if {$added == 1} {
      estimate_parasitics -placement
    }
    sta::worst_slack_cmd max
    set later [trunk_arrival $pin $clock slow]
    if {$later <= $now} {
      utl::error FLW 1224 "A delay buffer at [$iterm getName] added no delay."
    }
    if {$added > 1} {
      set step [expr {$later - $now}]
    }
    set now $later
  }
  utl::info FLW 1225 [format "%+d delay buffers at %s: %.1f to %.1f ps against %.1f ps." $added [$iterm getName] $start $now $target]
}

# a pad's delay at the slow corner, from a chain in front of the core mux that is taken out again
set pin [trunk_pin u_core_clock_mux.u_cell/A1]
set iterm [$block findITerm u_core_clock_mux.u_cell/A1]
trunk_pad_once $iterm
estimate_parasitics -placement
sta::worst_slack_cmd max
set one [trunk_arrival $pin core_clk slow]
for {set count 1} {$count < 5} {incr count} {
  trunk_pad_once $iterm
}
sta::worst_slack_cmd max
set ::trunk_step [expr {([trunk_arrival $pin core_clk slow] - $one) / 4}]
while {[trunk_unpad_once $iterm]} {}
estimate_parasitics -placement
utl::info FLW 1227 [format "A delay buffer adds %.1f ps at the slow corner." $::trunk_step]

# the clock mux or gate at the head of a tree net
proc trunk_head {net} {
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# leaves inside the top: those a buffer or more early get delay at their own buffer's input, early registers on
# nets that also feed a repair buffer get delay buffers of their own, and registers more than 20 ps late move to a
# leaf within 25 um that is on time below the same gate; the spread left over is what the derates widen at the
# ports in shift mode, where the insertion is longest
proc trunk_leaf_trim {core_sinks} {
  set core_root [[[[ord::get_db_block] findInst u_core_clock_mux.u_cell] findITerm Y] getNet]
  set leaves [trunk_leaves $core_root 1]
  sta::worst_slack_cmd max
  set times {}
  foreach sink $core_sinks {
    set iterm [sta::sta_to_db_pin $sink]
    dict lappend times [[$iterm getNet] getName] [list $iterm [trunk_arrival $sink core_clk slow]]
  }
  set means {}
  foreach net $leaves {
    if {[dict exists $times [$net getName]]} {
      set values [lmap pair [dict get $times [$net getName]] {lindex $pair 1}]
      dict set means [$net getName] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  set sorted [lsort -real [dict values $means]]
  set middle [lindex $sorted [expr {[llength $sorted] / 2}]]

  set padded {}
  set pads 0
  set on_time {}
  foreach net $leaves {
    if {![dict exists $means [$net getName]]} {
      continue
    }
    set gap [expr {$middle - [dict get $means [$net getName]]}]
    set driver [[$net getFirstOutput] getInst]
    if {$gap > $::trunk_step} {
      set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
      set count [expr {round($gap / $::trunk_step)}]
      for {set index 0} {$index < $count} {incr index} {
        trunk_pad_once $input
      }
      dict set padded [$net getName] $count
      incr pads $count
    } elseif {$gap > -10 && [string match BUF* [[$driver getMaster] getName]]} {
      dict lappend on_time [trunk_head $net] [list $net {*}[trunk_xy [$net getFirstOutput]]]
    }
  }

  set late 0
  set early 0
  set full 0
  dict for {name pairs} $times {
    foreach pair $pairs {
      lassign $pair iterm time
      if {$middle - $time > 1.5 * $::trunk_step && ![dict exists $padded $name]} {
        for {set index 0} {$index < round(($middle - $time) / $::trunk_step)} {incr index} {
          trunk_pad_once $iterm
          incr pads
        }
        incr early
        continue
      }

      set head [trunk_head [$iterm getNet]]
      if {$time - $middle <= 20 || ![dict exists $on_time $head]} {
        continue
      }
      # only onto a leaf with room: with no cap, moves piled up to 108 register pins on one leaf buffer,
      # whose clock slew broke the 60 ps limit at TT
      set others {}
      foreach other [lsearch -all -inline -not -index 0 [dict get $on_time $head] [$iterm getNet]] {
        if {[llength [[lindex $other 0] getITerms]] - 1 < $::env(PCS_LEAF_PINS)} {
          lappend others $other
        }
      }
      if {![llength $others]} {
        incr full
        continue
      }
      lassign [trunk_nearest $others {*}[trunk_xy $iterm]] nearest distance
      if {$distance < 25} {
        $iterm disconnect
        $iterm connect $nearest
        incr late
      }
    }
  }
  estimate_parasitics -placement
  utl::info FLW 1228 [format "Leaves' middle %.1f ps: %d pads on %d early leaves and %d early registers, %d late registers moved, %d left where every leaf near them is full." \
    $middle $pads [dict size $padded] $early $late $full]
}
trunk_leaf_trim $core_sinks

# the lanes' middle and where it should be: at the top's mean, moved inside the top's spread where the lanes' own
# spread fits, so that the top alone sets the skew across the nine blocks
proc trunk_lane_top {clock lane_pin sinks} {
  set blocks [trunk_blocks $clock $lane_pin slow $sinks]
  set lanes [lsearch -all -inline -not [dict keys $blocks] top]
  lassign [trunk_range $blocks $lanes] low high
  lassign [dict get $blocks top] top_low top_high top_mean
  set half [expr {($high - $low) / 2}]
  set target $top_mean
  if {$top_high - $top_low > 2 * $half} {
    set target [expr {min(max($target, $top_low + $half), $top_high - $half)}]
  }
  return [list [expr {($low + $high) / 2}] $target]
}

proc trunk_top_mean {clock sinks} {
  sta::worst_slack_cmd max
  set times [trunk_top_times $clock slow $sinks]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# lanes against the top, and the mean of cfg_clk's registers against that of the top's core_clk registers
# on both of their clocks; the later side's pads come out first
proc trunk_balance {core_sinks cfg_sinks} {
  set block [ord::get_db_block]
  foreach clock {core_clk scan_clk} top_pin {A1 B1} lane_root {trunk_core trunk_scan} {
    lassign [trunk_lane_top $clock $clock $core_sinks] lane_middle target
    set gap [expr {$lane_middle - $target}]
    utl::info FLW 1229 [format "%s at the slow corner: lanes' middle %.1f ps, to be %.1f ps." $clock $lane_middle $target]
    set top [[$block findInst u_core_clock_mux.u_cell] findITerm $top_pin]
    set lanes [[$block findInst $lane_root] findITerm A]
    set top_sta [sta::find_pin [$top getName]]
    set lane_sta [sta::find_pin [$lanes getName]]
    if {$gap > 0} {
      set lane_at [trunk_arrival $lane_sta $clock slow]
      trunk_pad $lanes $clock [expr {$lane_at - $gap}]
      set gap [expr {$gap - ($lane_at - [trunk_arrival $lane_sta $clock slow])}]
      trunk_pad $top $clock [expr {[trunk_arrival $top_sta $clock slow] + $gap}]
    } else {
      set top_at [trunk_arrival $top_sta $clock slow]
      trunk_pad $top $clock [expr {$top_at + $gap}]
      set gap [expr {$gap + ($top_at - [trunk_arrival $top_sta $clock slow])}]
      trunk_pad $lanes $clock [expr {[trunk_arrival $lane_sta $clock slow] - $gap}]
    }
  }

  foreach clock {core_clk scan_clk} cfg_clock {cfg_clk scan_clk} cfg_pin {A1 B1} {
    set core_mean [trunk_top_mean $clock $core_sinks]
    set cfg_mean [trunk_top_mean $cfg_clock $cfg_sinks]
    set gap [expr {$core_mean - $cfg_mean}]
    utl::info FLW 1230 [format "%s at the slow corner: cfg registers' mean %.1f ps, core registers' %.1f ps on %s." \
      $cfg_clock $cfg_mean $core_mean $clock]
    set iterm [[$block findInst u_cfg_clock_mux.u_cell] findITerm $cfg_pin]
    trunk_pad $iterm $cfg_clock [expr {[trunk_arrival [sta::find_pin [$iterm getName]] $cfg_clock slow] + $gap}]
  }
}

# balanced, and once more after legalization, which spreads the pad chains and lengthens them
trunk_balance $core_sinks $cfg_sinks
detailed_placement
estimate_parasitics -placement
trunk_balance $core_sinks $cfg_sinks

# port budgets follow the balanced tree, so the constraints are read again before repair
read_sdc $::env(PCS_SDC)
estimate_parasitics -placement
# design rules with the slew margin of global route, on placement parasitics, where a repeater costs a
# small part of what it does in the repair on global-route parasitics
if {[info exists ::env(PCS_CTS_SLEW_MARGIN)]} {
  repair_design -max_wire_length $::env(PCS_MAX_WIRE_LENGTH) -slew_margin $::env(PCS_CTS_SLEW_MARGIN) -verbose
  detailed_placement
  estimate_parasitics -placement
}
repair_timing_helper
detailed_placement

# tree report beside the stage's own
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/4_trunk.rpt
set out [open $report w]
puts $out "== clock trees of [$block getName] after the tree stage, placement parasitics, flow constraints"
set core_tables [trunk_block_report $out core_clk core_clk 600 100 $sinks]
trunk_cfg_report $out $core_tables $sinks
trunk_block_report $out scan_clk scan_clk - - $core_sinks
close $out
write_tree_report $report "flow constraints, after the tree stage's repair" {}
