# clock arrivals at the tile's blocks, for the tree scripts and the tree report

# midway between early and late, as the port budgets take it, in ps from the clock's rising edge;
# empty where the clock does not reach the pin
proc trunk_arrival {pin clock scene} {
  set vertex [lindex [$pin vertices] 0]
  set edge [[sta::find_clock $clock] time rise]
  set early ""
  set late ""
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> path_scene path_clock]} {
        continue
      }
      if {$path_scene ne $scene || $path_clock ne $clock} {
        continue
      }
      set time [expr {([$path arrival] - $edge) * 1e12}]
      if {$side eq "min"} {
        set early [expr {$early eq "" ? $time : min($early, $time)}]
      } else {
        set late [expr {$late eq "" ? $time : max($late, $time)}]
      }
    }
    $paths finish
  }
  if {$early eq "" || $late eq ""} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

proc trunk_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 1210 "Pin $name is missing."
  }
  return $pin
}

# clock tree path of each lane clock pin in ps, from the lane's Liberty view at one corner
proc trunk_lane_latency {scene} {
  set variable [string toupper $scene]_LIB_FILES
  set files [lsearch -all -inline -glob $::env($variable) */pcs_lane_*.lib]
  if {[llength $files] != 1} {
    utl::error FLW 1211 "$variable names [llength $files] lane views, not one."
  }
  set file [lindex $files 0]
  set stream [open $file]
  set text [read $stream]
  close $stream

  if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
    utl::error FLW 1212 "No time unit in $file."
  }
  set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]

  set found {}
  set pin ""
  set kind ""
  set edge ""
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
      set kind ""
    } elseif {[regexp {^\s*timing\s*\(} $line]} {
      set kind ""
    } elseif {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> side]} {
      set kind $side
    } elseif {$kind ne "" && [regexp {^\s*cell_(rise|fall)} $line -> edge]} {
      continue
    } elseif {$kind ne "" && $edge eq "rise" && [regexp {values\s*\(\s*"([-0-9.eE+]+)"\s*\)} $line -> value]} {
      dict set found $pin $kind [expr {$value * $scale}]
      set edge ""
    } elseif {$kind ne "" && $edge eq "rise" && [regexp {values\s*\(} $line]} {
      utl::error FLW 1213 "The clock tree path of $pin in $file is a table, not a single value."
    }
  }
  foreach pin {core_clk scan_clk} {
    if {![dict exists $found $pin min] || ![dict exists $found $pin max]} {
      utl::error FLW 1214 "$file gives no clock tree path for $pin."
    }
  }
  return $found
}

proc trunk_lanes {} {
  set lanes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "pcs_lane"} {
      lappend lanes [$inst getName]
    }
  }
  if {[llength $lanes] != 8} {
    utl::error FLW 1215 "Found [llength $lanes] lanes, not 8."
  }
  return [lsort -dictionary $lanes]
}

# clock pins of the top's own registers and SRAMs, with the clock gates left out
proc trunk_top_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set cell [[$pin instance] cell]
    set name [$cell name]
    if {$name eq "pcs_lane" || [string match ICG* $name]} {
      continue
    }
    lappend sinks $pin
  }
  if {![llength $sinks]} {
    utl::error FLW 1216 "The top has no register clock pins."
  }
  return $sinks
}

# arrivals of one clock at the top's registers, in ps
proc trunk_top_times {clock scene top_sinks} {
  set times {}
  foreach pin $top_sinks {
    set at [trunk_arrival $pin $clock $scene]
    if {$at ne ""} {
      lappend times $at
    }
  }
  return $times
}

# {block {min max mean count}} in ps for one clock at one corner: every lane from its pin and its clock tree path,
# and the top from each of its registers that the clock reaches
proc trunk_blocks {clock lane_pin scene top_sinks} {
  sta::worst_slack_cmd max
  set latency [trunk_lane_latency $scene]
  set blocks {}
  foreach lane [trunk_lanes] {
    set at [trunk_arrival [trunk_pin $lane/$lane_pin] $clock $scene]
    if {$at eq ""} {
      utl::error FLW 1217 "$clock does not reach $lane/$lane_pin at the $scene corner."
    }
    set early [expr {$at + [dict get $latency $lane_pin min]}]
    set late [expr {$at + [dict get $latency $lane_pin max]}]
    dict set blocks $lane [list $early $late [expr {($early + $late) / 2}] 1]
  }

  set times [trunk_top_times $clock $scene $top_sinks]
  if {![llength $times]} {
    utl::error FLW 1218 "$clock reaches none of the top's registers at the $scene corner."
  }
  dict set blocks top [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
  return $blocks
}

# earliest and latest over some blocks
proc trunk_range {blocks names} {
  set low {}
  set high {}
  foreach name $names {
    lassign [dict get $blocks $name] min max
    lappend low $min
    lappend high $max
  }
  return [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
}

# per block table of one clock at both corners, and its skew across the blocks, appended to an open report
proc trunk_block_report {out clock lane_pin insertion_limit skew_limit top_sinks} {
  puts $out "$clock by block, ps (lane: arrival at its $lane_pin pin plus the view's clock tree path)"
  puts $out [format "%-8s %10s %10s %10s %10s" block "slow min" "slow max" "fast min" "fast max"]
  foreach scene {slow fast} {
    set table($scene) [trunk_blocks $clock $lane_pin $scene $top_sinks]
  }
  foreach block [dict keys $table(slow)] {
    lassign [dict get $table(slow) $block] slow_min slow_max
    lassign [dict get $table(fast) $block] fast_min fast_max
    puts $out [format "%-8s %10.1f %10.1f %10.1f %10.1f" $block $slow_min $slow_max $fast_min $fast_max]
  }
  foreach scene {slow fast} {
    lassign [trunk_range $table($scene) [dict keys $table($scene)]] low high
    set lanes [lsearch -all -inline -not [dict keys $table($scene)] top]
    lassign [trunk_range $table($scene) $lanes] lane_low lane_high
    lassign [dict get $table($scene) top] top_low top_high top_mean
    set lane_mid [expr {($lane_low + $lane_high) / 2}]
    set top_mid [expr {($top_low + $top_high) / 2}]
    set verdict within
    if {($insertion_limit ne "-" && $high > $insertion_limit) || ($skew_limit ne "-" && $high - $low > $skew_limit)} {
      set verdict "OVER LIMIT"
    }
    puts $out [format "%s corner: %s insertion %.1f to %.1f ps, skew across the nine blocks %.1f ps (limits %s and %s): %s" \
      $scene $clock $low $high [expr {$high - $low}] $insertion_limit $skew_limit $verdict]
    puts $out [format "%s corner: %s midpoint of the lanes %.1f ps, of the top %.1f ps, top mean %.1f ps over %d pins" \
      $scene $clock $lane_mid $top_mid $top_mean [lindex [dict get $table($scene) top] 3]]
  }
  return [list $table(slow) $table(fast)]
}

# cfg_clk's registers against core_clk's at the top, appended to an open report
proc trunk_cfg_report {out core_tables top_sinks} {
  foreach scene {slow fast} core [list [lindex $core_tables 0] [lindex $core_tables 1]] {
    set times [trunk_top_times cfg_clk $scene $top_sinks]
    if {![llength $times]} {
      utl::error FLW 1219 "cfg_clk reaches no register at the $scene corner."
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lassign [dict get $core top] core_low core_high core_mean
    puts $out [format "%s corner: cfg_clk %.1f to %.1f ps, mean %.1f ps over %d pins, against the top's core_clk mean %.1f ps: %+.1f ps, all registers of both %.1f ps apart" \
      $scene $low $high $mean [llength $times] $core_mean [expr {$mean - $core_mean}] \
      [expr {max($high, $core_high) - min($low, $core_low)}]]
  }
}

# trunk buffers placed by hand: centre of a pin or port in microns, and buffers on the site grid
proc trunk_xy {object} {
  set box [$object getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc trunk_buffer {name x y input {cell ""}} {
  set block [ord::get_db_block]
  if {$cell eq ""} {
    set cell [lindex $::env(CTS_BUF_LIST) 0]
  }
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 1230 "No cell $cell for the clock trunk."
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1231 "Instance $name already exists."
  }

  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set step_x [$site getWidth]
  set step_y [$site getHeight]
  set left [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2 - [$core xMin]}]
  set bottom [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2 - [$core yMin]}]
  set left [expr {[$core xMin] + max(0, min(round($left / double($step_x)), ([$core dx] - [$master getWidth]) / $step_x)) * $step_x}]
  set bottom [expr {[$core yMin] + max(0, min(round($bottom / double($step_y)), [$core dy] / $step_y - 1)) * $step_y}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED

  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# repeaters at even steps along a path that drops first and then runs across, no more than trunk_span apart
proc trunk_reach {net from to name} {
  lassign $from x0 y0
  lassign $to x1 y1
  set drop [expr {abs($y1 - $y0)}]
  set length [expr {$drop + abs($x1 - $x0)}]
  set count [expr {int(ceil($length / $::trunk_span)) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / ($count + 1)}]
    if {$along <= $drop} {
      set point [list $x0 [expr {$y1 > $y0 ? $y0 + $along : $y0 - $along}]]
    } else {
      set point [list [expr {$x1 > $x0 ? $x0 + $along - $drop : $x0 - $along + $drop}] $y1]
    }
    set net [trunk_buffer ${name}_r$index {*}$point $net]
    set from $point
  }
  return [list $net $from]
}

proc trunk_tap {net from iterm name} {
  lassign [trunk_reach $net $from [trunk_xy $iterm] $name] net
  $iterm connect $net
}

# an H-tree over pins in a row, sorted west to east: a buffer at the middle of each group drives its two halves,
# so every pin sees the same buffers and the same wire; returns the net that reaches the root buffer and where it starts
proc trunk_node {net from iterms y name} {
  if {![llength $iterms]} {
    utl::error FLW 1232 "The H-tree $name has no pins to reach."
  }
  if {[llength $iterms] == 1} {
    trunk_tap $net $from [lindex $iterms 0] $name
    return
  }
  set xs [lmap iterm $iterms {lindex [trunk_xy $iterm] 0}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  lassign [trunk_reach $net $from [list $x $y] $name] net from
  set out [trunk_buffer $name $x $y $net]
  set half [expr {[llength $iterms] / 2}]
  trunk_node $out [list $x $y] [lrange $iterms 0 $half-1] $y ${name}0
  trunk_node $out [list $x $y] [lrange $iterms $half end] $y ${name}1
  return [list $net $from]
}
