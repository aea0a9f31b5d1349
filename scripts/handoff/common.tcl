# sourced by the hand-off scripts, which set name first

proc finish {verdict} {
  global name
  if {$verdict eq ""} {
    puts "PASS $name"
    exit 0
  }
  puts "FAIL $name: $verdict"
  exit 1
}

proc parse_options {defaults {flags {}}} {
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

proc require_files {args} {
  foreach file $args {
    if {![file isfile $file]} {
      finish "$file is missing"
    }
    if {[file size $file] == 0} {
      finish "$file is empty"
    }
  }
}

# kit corner names, which also name the parasitics files
proc corner_code {corner} {
  if {![dict exists {slow SS typical TT fast FF} $corner]} {
    finish "unknown corner $corner"
  }
  return [dict get {slow SS typical TT fast FF} $corner]
}

# the cells of one corner; a tile session adds the lane's view of that corner and the SRAM model
proc corner_libraries {level corner {lane_views build/pcs_lane/views}} {
  if {![info exists ::env(FLOW_HOME)]} {
    finish "FLOW_HOME is not set"
  }
  set code [corner_code $corner]
  set folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libraries {}
  foreach vt {L R SL} {
    foreach file [list AO_${vt}VT_${code}_nldm_211120.lib.gz INVBUF_${vt}VT_${code}_nldm_220122.lib.gz \
      OA_${vt}VT_${code}_nldm_211120.lib.gz SEQ_${vt}VT_${code}_nldm_220123.lib SIMPLE_${vt}VT_${code}_nldm_211120.lib.gz] {
      lappend libraries $folder/asap7sc7p5t_$file
    }
  }
  if {$level eq "pcs_tile"} {
    lappend libraries $lane_views/pcs_lane_$corner.lib $folder/fakeram_32x46.lib
  }
  require_files {*}$libraries
  return $libraries
}

proc read_corner {level corner {lane_views build/pcs_lane/views}} {
  suppress_message STA 1212
  foreach library [corner_libraries $level $corner $lane_views] {
    read_liberty $library
  }
}
