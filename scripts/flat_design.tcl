# the tile's netlist linked with the lane's for OpenSTA, each level with its own parasitics
# sourced by clock_tree.tcl and flat_timing.tcl, which set name and options first

proc finish {verdict} {
  global name
  if {$verdict eq ""} {
    puts "PASS $name"
    exit 0
  }
  puts "FAIL $name: $verdict"
  exit 1
}

if {![info exists ::env(FLOW_HOME)]} {
  finish "FLOW_HOME is not set"
}
source [file join [file dirname [info script]] parasitics.tcl]

proc parse_options {defaults flags} {
  set options $defaults
  set words [expr {[info exists ::env(SCRIPT_ARGS)] ? $::env(SCRIPT_ARGS) : {}}]
  while {[llength $words]} {
    set words [lassign $words key]
    if {$key in $flags} {
      dict set options $key 1
    } elseif {[dict exists $options $key] && [llength $words]} {
      set words [lassign $words value]
      dict set options $key $value
    } else {
      finish "unknown or incomplete option $key"
    }
  }
  return $options
}

# kit corner names, which also name sign-off's parasitics files
proc corner_code {corner} {
  return [dict get {slow SS fast FF} $corner]
}

# a parasitics path may hold {corner}, which stands for the kit corner's name
proc corner_file {file corner} {
  return [string map [list "{corner}" [corner_code $corner]] $file]
}

proc corner_libraries {corner} {
  set code [corner_code $corner]
  set folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libraries {}
  foreach vt {L R SL} {
    foreach file [list AO_${vt}VT_${code}_nldm_211120.lib.gz INVBUF_${vt}VT_${code}_nldm_220122.lib.gz \
      OA_${vt}VT_${code}_nldm_211120.lib.gz SEQ_${vt}VT_${code}_nldm_220123.lib SIMPLE_${vt}VT_${code}_nldm_211120.lib.gz] {
      lappend libraries $folder/asap7sc7p5t_$file
    }
  }
  lappend libraries $folder/fakeram_32x46.lib
  return $libraries
}

# with placement estimates, openroad writes each database's netlist and parasitics
proc estimate {options levels} {
  set work [dict get $options --work]
  file mkdir $work
  foreach level $levels {
    set db [dict get $options --[string map {pcs_ {}} $level]-db]
    if {![file isfile $db]} {
      finish "$db is missing"
    }
    set script $work/estimate_$level.tcl
    set handle [open $script w]
    puts $handle "read_db $db"
    puts $handle {foreach inst [[ord::get_db_block] getInsts] {if {![$inst isPlaced]} {puts "[$inst getName] is not placed"; exit 1}}}
    foreach library [corner_libraries slow] {
      puts $handle "read_liberty $library"
    }
    if {$level eq "pcs_tile"} {
      if {![file isfile [dict get $options --lane-lib]]} {
        finish "[dict get $options --lane-lib] is missing"
      }
      puts $handle "read_liberty [dict get $options --lane-lib]"
    }
    puts $handle "read_sdc constraints/${level}_func.sdc"
    puts $handle "source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl"
    puts $handle "estimate_parasitics -placement -spef_file $work/$level.spef"
    puts $handle "write_verilog $work/$level.v"
    close $handle
    if {[catch {exec openroad -no_init -no_splash -exit $script > $work/estimate_$level.log 2>@1}]
        || ![file isfile $work/$level.spef]} {
      finish "openroad could not estimate the parasitics of $db, see $work/estimate_$level.log"
    }
    set short [string map {pcs_ {}} $level]
    dict set options --$short-netlist $work/$level.v
    dict set options --$short-spef $work/$level.spef
  }
  return $options
}

proc require_files {options keys} {
  foreach key $keys {
    foreach corner {slow fast} {
      set file [corner_file [dict get $options $key] $corner]
      if {$file ne "none" && ![file isfile $file]} {
        if {[string match *spef $key]} {
          finish "parasitics $file are missing (--estimate takes placement estimates instead)"
        }
        finish "$file is missing"
      }
    }
  }
}

# one corner and one mode a session, so that no latency mixes corners
proc load_flat {options corner sdc} {
  suppress_msg 1212
  foreach library [corner_libraries $corner] {
    read_liberty $library
  }
  read_verilog [dict get $options --lane-netlist]
  read_verilog [dict get $options --tile-netlist]
  link_design pcs_tile

  # clocks propagate only when both levels have their trees, a half-built tree times nothing real
  set ::trees {}
  if {[llength [get_cells -quiet clkbuf_*]]} {
    lappend ::trees tile
  }
  if {[llength [get_cells -quiet u_lane0/clkbuf_*]]} {
    lappend ::trees lane
  }
  set ::clock_tree_built [expr {[llength $::trees] == 2}]
  read_sdc $sdc

  # the tile's constraints see each lane as a macro, so the crossing exceptions inside the lanes come from the lane's own file
  if {[dict exists $options --lane-sdc] && [dict get $options --lane-sdc] ne "none"} {
    for {set lane 0} {$lane < 8} {incr lane} {
      current_instance u_lane$lane
      source [dict get $options --lane-sdc]
    }
    current_instance
  }
  read_spef [corner_file [dict get $options --tile-spef] $corner]
  for {set lane 0} {$lane < 8} {incr lane} {
    read_spef -path u_lane$lane [corner_file [dict get $options --lane-spef] $corner]
  }
  set ::parasitics_problem [annotation_problem [dict get $options --estimate]]
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
