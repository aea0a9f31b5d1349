# sourced by gray_buses.tcl and flat_design.tcl once the parasitics are read

proc has_loads {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      return 0
    }
  } else {
    # a port's net carries the port's name
    set net [get_nets -quiet $name]
    if {![llength $net]} {
      return 1
    }
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      return 1
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      return 1
    }
  }
  return 0
}

# a problem for the caller's verdict, or "" when every loaded driver is annotated
proc annotation_problem {estimated} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    return "cannot read the parasitic annotation report"
  }

  # drivers stand one space in, their unannotated loads two
  set section ""
  set missing {}
  set unloaded 0
  foreach line [split $report \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section none
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set section partial
    } elseif {[regexp {^ (\S.*)$} $line -> driver]} {
      if {$section eq "none" && ![has_loads $driver]} {
        incr unloaded
      } else {
        lappend missing $driver
      }
    }
  }
  if {[llength $missing] + $unloaded != $unannotated + $partial} {
    return "the parasitic annotation report lists [expr {[llength $missing] + $unloaded}] drivers, not [expr {$unannotated + $partial}]"
  }

  # the tree builder's dummy loads drive nothing, so their outputs carry no parasitics
  if {$unloaded} {
    puts "note: $unloaded drivers without loads have no parasitics and are left out"
  }
  if {![llength $missing]} {
    return ""
  }

  # placement estimates leave out the nets of ideal clocks
  if {$estimated} {
    puts "note: [llength $missing] loaded drivers have no or partial parasitics, as estimates leave ideal clock nets out"
    return ""
  }
  return "[llength $missing] loaded drivers have no or partial parasitics, such as [lindex $missing 0]"
}
