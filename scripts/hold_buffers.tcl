#!/bin/sh
# openroad takes no script arguments, so the shell hands them over in SCRIPT_ARGS \
exec env SCRIPT_ARGS="$*" openroad -no_init -no_splash -exit "$0"

# usage: scripts/hold_buffers.tcl [--db FINAL_DB] [--cts CTS_DB --grt GRT_DB]
# or:    SCRIPT_ARGS="--db FINAL_DB --cts CTS_DB --grt GRT_DB" openroad -no_init -no_splash -exit scripts/hold_buffers.tcl
# a hold buffer is a buffer that the hold repair named hold<N>; each is classed by the start and end points
# of the paths through it, and a buffer on paths of several classes goes to the first of b, c, a, d
set name hold_buffers

# ports that no hold check starts from: the clocks, the scan controls, which the constraints hold by case
# analysis in each mode and give no input delay, and the resets, whose hold checks are false paths
set untimed_ports {^(scan_mode|scan_en|core_rst_n|cfg_rst_n|rx_rst_n\d+|tx_rst_n\d+)$}
set lane_master pcs_lane
set sram_masters fakeram*
# the kit's latch cells
set latch_masters {^D[HL]Lx}

proc finish {verdict {summary ""}} {
  global name
  if {$verdict eq ""} {
    puts "PASS $name: $summary"
    exit 0
  }
  puts "FAIL $name: $verdict"
  exit 1
}

set options {--db "" --cts "" --grt ""}
set words [expr {[info exists ::env(SCRIPT_ARGS)] ? $::env(SCRIPT_ARGS) : {}}]
while {[llength $words]} {
  set words [lassign $words key]
  if {[dict exists $options $key] && [llength $words]} {
    set words [lassign $words value]
    dict set options $key $value
  } else {
    finish "unknown or incomplete option $key"
  }
}
set db [dict get $options --db]
if {$db eq ""} {
  set db build/pcs_tile/6_final.odb
}
set cts_db [dict get $options --cts]
set grt_db [dict get $options --grt]
if {($cts_db eq "") != ($grt_db eq "")} {
  finish "the stage split needs both --cts and --grt"
}
foreach file [list $db $cts_db $grt_db] {
  if {$file ne "" && ![file isfile $file]} {
    finish "$file is missing"
  }
}

proc is_hold_buffer {inst} {
  return [regexp {^hold\d+$} [$inst getName]]
}

# a buffer: a combinational cell of the kit with one signal input and one signal output, named as a buffer
proc is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || ![string match BUF* [$master getName]]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc base {pin} {
  return [regsub {\[\d+\]$} $pin {}]
}

proc port_kind {bterm} {
  set port [$bterm getName]
  if {[[$bterm getNet] getSigType] eq "CLOCK" || [regexp $::untimed_ports $port]} {
    return untimed
  }
  return port:[base $port]
}

proc macro_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [base [[$iterm getMTerm] getName]]
  if {[$master getName] eq $::lane_master} {
    return lane:$pin
  } elseif {[string match $::sram_masters [$master getName]]} {
    return sram:$pin
  }
  return macro:[$master getName]
}

proc has_mterm {master pin} {
  return [expr {[$master findMTerm $pin] ne "NULL"}]
}

# a lockup latch: a latch whose output reaches a scan flop's SI through buffers alone
proc is_lockup {inst} {
  if {![regexp $::latch_masters [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [reaches_si [$iterm getNet]]} {
      return 1
    }
  }
  return 0
}

proc reaches_si {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [[$inst getMaster] isSequential]} {
      return 1
    }
    if {[is_buffer $inst] && [reaches_si [[lindex [outputs $inst] 0] getNet]]} {
      return 1
    }
  }
  return 0
}

proc outputs {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# where the paths into a net start: reg, latch (lockup latch), port:NAME, lane:PIN, sram:PIN, macro:MASTER,
# untimed (clocks, scan controls, resets), tie, undriven
proc path_starts {net} {
  if {[info exists ::starts_of($net)]} {
    return $::starts_of($net)
  }
  # a loop through logic adds nothing to what it started from
  set ::starts_of($net) {}
  set kinds {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend kinds [port_kind $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend kinds [macro_kind $iterm]
    } elseif {[$master isSequential]} {
      lappend kinds [expr {[is_lockup $inst] ? "latch" : "reg"}]
    } else {
      set inputs 0
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          incr inputs
          lappend kinds {*}[path_starts [$input getNet]]
        }
      }
      if {!$inputs} {
        lappend kinds tie
      }
    }
  }
  if {![llength $kinds]} {
    lappend kinds undriven
  }
  set ::starts_of($net) [lsort -unique $kinds]
  return $::starts_of($net)
}

# where the paths out of a net end: si (a scan flop's SI), lockup (a lockup latch's D), reg (other data pins
# of top registers, latches and clock gates), port:NAME, lane:PIN, sram:PIN, macro:MASTER; clock pins are no
# ends of data paths
proc path_ends {net} {
  if {[info exists ::ends_of($net)]} {
    return $::ends_of($net)
  }
  set ::ends_of($net) {}
  set kinds {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} {
      lappend kinds port:[base [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      lappend kinds [macro_kind $iterm]
    } elseif {[$master isSequential]} {
      if {$pin eq "SI"} {
        lappend kinds si
      } elseif {[is_lockup $inst]} {
        lappend kinds lockup
      } else {
        lappend kinds reg
      }
    } else {
      foreach output [outputs $inst] {
        if {[$output getNet] ne "NULL"} {
          lappend kinds {*}[path_ends [$output getNet]]
        }
      }
    }
  }
  set ::ends_of($net) [lsort -unique $kinds]
  return $::ends_of($net)
}

# the class of a path from a start to an end, "" where none fits, "-" where no hold check times it
proc path_class {start end} {
  if {$start in {untimed tie}} {
    return -
  }
  if {$start in {undriven} || [string match macro:* $start] || [string match macro:* $end]} {
    return ""
  }
  if {$end eq "lane:scan_in" || $start eq "lane:scan_out"} {
    return b
  }
  if {[string match port:* $start] || [string match port:* $end]} {
    return c
  }
  if {$end in {si lockup}} {
    return [expr {$start in {reg latch} ? "a" : ""}]
  }
  return d
}

proc port_family {port} {
  if {[regexp {^(s_axi_|sd_rx_|sd_tx_|ltx_|lrx_)} $port -> prefix]} {
    return ${prefix}*
  }
  return [regsub {\d+$} $port {}]
}

# the row within a class, from the buffer's paths of that class
proc row_of {class pairs} {
  switch $class {
    a {
      return [expr {[lsearch -index 0 $pairs latch] >= 0 ? "from a lockup latch" :
                    [lsearch -index 1 $pairs lockup] >= 0 ? "into a lockup latch" : "from a top flop to a top flop's SI"}]
    }
    b {
      if {[lsearch -index 1 $pairs lane:scan_in] >= 0} {
        return [expr {[lsearch -glob -index 0 $pairs port:*] >= 0 ? "top scan_in port to a lane's scan_in" : "top logic to a lane's scan_in"}]
      }
      return [expr {[lsearch -glob -index 1 $pairs port:*] >= 0 ? "a lane's scan_out to a top scan_out port" : "a lane's scan_out into the top"}]
    }
    c {
      set sides {}
      foreach pair $pairs {
        lassign $pair start end
        if {[string match port:* $start]} {
          lappend sides "from [port_family [string range $start 5 end]]"
        }
        if {[string match port:* $end]} {
          lappend sides "to [port_family [string range $end 4 end]]"
        }
      }
      return "[join [lsort -unique $sides] {, }] ports"
    }
    d {
      if {[lsearch -glob -index 1 $pairs sram:*] >= 0} {
        return "into SRAM inputs"
      } elseif {[lsearch -glob -index 0 $pairs lane:*] >= 0} {
        return "from a lane's functional outputs"
      } elseif {[lsearch -glob -index 1 $pairs lane:*] >= 0} {
        return "into a lane's functional inputs"
      } elseif {[lsearch -glob -index 0 $pairs sram:*] >= 0} {
        return "from SRAM outputs"
      }
      return "register to register in the top"
    }
  }
}

# hold buffer names of an earlier stage's database
proc stage_names {file} {
  set stage [odb::dbDatabase_create]
  if {[catch {odb::read_db $stage $file} message]} {
    finish "cannot read $file: $message"
  }
  if {[$stage getChip] eq "NULL"} {
    finish "$file holds no design"
  }
  set names {}
  foreach inst [[[$stage getChip] getBlock] getInsts] {
    if {[is_hold_buffer $inst]} {
      dict set names [$inst getName] 1
    }
  }
  odb::dbDatabase_destroy $stage
  return $names
}

if {[catch {read_db $db} message]} {
  finish "cannot read $db: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  finish "$db holds no design"
}
set units [$block getDbUnitsPerMicron]
set split [expr {$cts_db ne ""}]
if {$split} {
  set tree_names [stage_names $cts_db]
  set grt_names [stage_names $grt_db]
}

set classes {
  a "(a) scan chain links inside the top"
  b "(b) lanes' chain ports"
  c "(c) port paths"
  d "(d) other functional paths"
}
set stages {tree grt later}
set counts {}
set misses {}
set shared_pairs {}
set masters {}
set final_names {}
set total 0
set total_area 0.0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  set buffer [$inst getName]
  if {![is_buffer $inst]} {
    lappend misses "$buffer is a [[$inst getMaster] getName], not a buffer"
    continue
  }
  dict set final_names $buffer 1
  set master [$inst getMaster]
  dict incr masters [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]

  set input NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    }
  }
  set output [[lindex [outputs $inst] 0] getNet]
  if {$input eq "NULL" || $output eq "NULL"} {
    lappend misses "$buffer is not connected on both sides"
    continue
  }
  set starts [path_starts $input]
  set ends [path_ends $output]
  set by_class {}
  set unfit {}
  foreach start $starts {
    foreach end $ends {
      set class [path_class $start $end]
      if {$class eq ""} {
        lappend unfit "$start to $end"
      } elseif {$class ne "-"} {
        dict lappend by_class $class [list $start $end]
      }
    }
  }
  if {![llength $ends]} {
    lappend misses "$buffer reaches no load"
    continue
  }
  if {[llength $unfit]} {
    lappend misses "$buffer has a path of no class ([lindex $unfit 0])"
    continue
  }
  if {![dict size $by_class]} {
    lappend misses "$buffer is on no timed path (from [join $starts {, }] to [join $ends {, }])"
    continue
  }
  foreach class {b c a d} {
    if {[dict exists $by_class $class]} {
      set primary $class
      break
    }
  }
  set row [row_of $primary [dict get $by_class $primary]]
  set shared [expr {[dict size $by_class] > 1}]
  if {$shared} {
    dict incr shared_pairs [join [lsort [dict keys $by_class]] +]
  }
  if {!$split} {
    set stage later
  } elseif {[dict exists $tree_names $buffer]} {
    set stage tree
  } elseif {[dict exists $grt_names $buffer]} {
    set stage grt
  } else {
    set stage later
  }
  foreach key [list [list $primary] [list $primary $row]] {
    dict incr counts [list {*}$key count]
    dict incr counts [list {*}$key $stage]
    dict incr counts [list {*}$key shared $shared]
    dict set counts [list {*}$key area] [expr {([dict exists $counts [list {*}$key area]] ? [dict get $counts [list {*}$key area]] : 0.0) + $area}]
  }
  incr total
  set total_area [expr {$total_area + $area}]
}

if {[llength $misses]} {
  finish "[llength $misses] hold buffers could not be classified, first: [lindex $misses 0]"
}
if {!$total} {
  finish "no hold buffer (hold<N>) in $db"
}

proc value {key} {
  global counts
  return [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
}

puts "$name: $db"
if {$split} {
  puts "tree stage: $cts_db, global route: $grt_db"
}
puts "hold buffer cells: [join [lmap {cell count} $masters {format "%s %d" $cell $count}] {, }]"
set format "%-58s %8s %10s %10s %12s %6s %7s"
puts [format $format "class of path" buffers "area um2" "tree stage" "global route" later shared]
set summed 0
foreach {class label} $classes {
  set lines [list [list [list $class] $label]]
  foreach key [lsort [dict keys $counts]] {
    if {[llength $key] == 3 && [lindex $key 0] eq $class && [lindex $key 2] eq "count"} {
      lappend lines [list [lrange $key 0 1] "    [lindex $key 1]"]
    }
  }
  foreach line $lines {
    lassign $line key text
    set count [value [list {*}$key count]]
    if {$split} {
      set columns [list [value [list {*}$key tree]] [value [list {*}$key grt]] [value [list {*}$key later]]]
    } else {
      set columns {- - -}
    }
    puts [format $format $text $count [format %.2f [value [list {*}$key area]]] {*}$columns [value [list {*}$key shared 1]]]
  }
  incr summed [value [list $class count]]
}
if {$summed != $total} {
  finish "the classes hold $summed buffers of $total"
}
set stage_totals [lmap stage $stages {
  set sum 0
  foreach {class label} $classes {
    incr sum [value [list $class $stage]]
  }
  set sum
}]
set shared_total 0
foreach {pair count} $shared_pairs {
  incr shared_total $count
}
puts [format $format total $total [format %.2f $total_area] \
  {*}[expr {$split ? $stage_totals : {- - -}}] $shared_total]
if {[dict size $shared_pairs]} {
  puts "shared, by the classes of the paths that they sit on: [join [lmap {pair count} $shared_pairs {format "%s %d" $pair $count}] {, }]"
}

set summary "$total hold buffers, [format %.2f $total_area] um2"
if {$split} {
  lassign $stage_totals tree grt later
  # the earlier stages' buffers, and those of them that a later step took out again
  set added_grt 0
  set gone_tree 0
  set gone_grt 0
  foreach buffer [dict keys $tree_names] {
    if {![dict exists $final_names $buffer]} {
      incr gone_tree
    }
  }
  foreach buffer [dict keys $grt_names] {
    if {![dict exists $tree_names $buffer]} {
      incr added_grt
      if {![dict exists $final_names $buffer]} {
        incr gone_grt
      }
    }
  }
  puts "tree stage's database: [dict size $tree_names] hold buffers, $gone_tree of them gone from the final one;\
 global route's: $added_grt more, $gone_grt of them gone"
  append summary ", $tree from the tree stage, $grt from global route, $later later"
}
finish "" $summary
