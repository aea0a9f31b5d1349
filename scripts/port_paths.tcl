#!/bin/sh
# openroad takes no script arguments, so the shell hands them over in SCRIPT_ARGS \
exec env SCRIPT_ARGS="$*" openroad -no_init -no_splash -exit "$0"

# usage: scripts/port_paths.tcl DB
# A report, not a check: for the tile's transmit and receive ports, the cells between each port and the
# registers that it meets (the transmit inputs' fan-out through buffers and other single-input cells, the
# receive outputs' driver chain), how many of them are hold buffers (the resizer names them hold*), and the
# longest such chain.
set db [lindex $::env(SCRIPT_ARGS) 0]
if {$db eq "" || ![file isfile $db]} {
  puts "FAIL port_paths: database '$db' is missing"
  exit 1
}
read_db $db
set block [ord::get_db_block]

proc single_input {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1}]
}

# cells on a tree of single-input cells from a net, and the deepest chain
proc forward {net depth} {
  set cells {}
  set deepest $depth
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || ![single_input $inst]} {
      continue
    }
    lappend cells $inst
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lassign [forward [$out getNet] [expr {$depth + 1}]] more deeper
        lappend cells {*}$more
        set deepest [expr {max($deepest, $deeper)}]
      }
    }
  }
  return [list $cells $deepest]
}

proc backward {net} {
  set cells {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential] || ![single_input $driver]} {
      break
    }
    lappend cells $driver
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $cells
}

set totals {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^ltx_(valid|data|prim)[0-7]} $name]} {
    set kind "transmit inputs"
    lassign [forward [$bterm getNet] 0] cells depth
  } elseif {[regexp {^lrx_(valid|data)[0-7]} $name]} {
    set kind "receive outputs"
    set cells [backward [$bterm getNet]]
    set depth [llength $cells]
  } else {
    continue
  }
  set holds 0
  foreach inst $cells {
    if {[string match hold* [$inst getName]]} {
      incr holds
    }
  }
  dict incr totals "$kind ports"
  dict incr totals "$kind cells" [llength $cells]
  dict incr totals "$kind hold" $holds
  if {![dict exists $totals "$kind depth"] || $depth > [dict get $totals "$kind depth"]} {
    dict set totals "$kind depth" $depth
  }
}
puts "port_paths: $db"
foreach kind {"transmit inputs" "receive outputs"} {
  if {![dict exists $totals "$kind ports"]} {
    puts "FAIL port_paths: no $kind"
    exit 1
  }
  puts [format "%-16s %4d ports, %5d cells on their paths, %5d of them hold buffers, longest chain %d" $kind \
    [dict get $totals "$kind ports"] [dict get $totals "$kind cells"] [dict get $totals "$kind hold"] [dict get $totals "$kind depth"]]
}
