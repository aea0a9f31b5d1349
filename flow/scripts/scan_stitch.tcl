# scan chains stitched by location
# SCAN_CHAINS pairs each functional clock port with its chains, such as {core_clk {0 1} rx_clk 2}
set block [ord::get_db_block]

proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }

    # clock gates pass CLK, clock muxes their functional input A1
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG* {set pin CLK}
      AO22* {set pin A1}
      BUF* - INV* - CKINV* {set pin A}
      default {return ""}
    }
    set net [[$inst findITerm $pin] getNet]
  }
  return ""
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

proc x_of {inst} {
  return [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
}

proc y_of {inst} {
  return [ord::dbu_to_microns [lindex [$inst getLocation] 1]]
}

# masters of the primary threshold voltage
proc primary {cell} {
  return ${cell}_ASAP7_75t_[string map {VT {}} [lindex $::env(ASAP7_USE_VT) 0]]
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# the buffered net of an input port, with a port buffer added where it has none, as for ports
# held by case analysis, which port buffering skips
proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    $port connect $net
  }
  set loads [loads_of $net]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set box [$port getBBox]
  set buffer [new_cell [primary BUFx2] ${name}_buffer [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  set buffered [new_net ${name}_buffered]
  foreach load $loads {
    $load disconnect
    $load connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  return $buffered
}

# scan flops by the clock port that drives them
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_source [[$inst findITerm CLK] getNet]] $inst
  }
}
foreach domain [dict keys $domains] {
  if {![dict exists $::env(SCAN_CHAINS) $domain]} {
    utl::error FLW 910 "[llength [dict get $domains $domain]] scan flops are clocked from '$domain', which has no chain."
  }
}

set scan_enable [port_net scan_en]
port_net scan_mode
set lockups 0

dict for {domain chains} $::env(SCAN_CHAINS) {
  if {![dict exists $domains $domain]} {
    utl::error FLW 911 "No scan flop is clocked from $domain."
  }

  # a synchronizer's stages stay together, so its first stage feeds only the second (named after sync_out once synthesized)
  set second_stages {}
  foreach inst [dict get $domains $domain] {
    if {[regexp {^(.*)\.(second_stage|sync_out)(\[\d+\])?\$} [$inst getName] -> prefix stage index]} {
      dict set second_stages $prefix$index $inst
    }
  }
  set paired {}
  set units {}
  foreach inst [dict get $domains $domain] {
    set unit [list $inst]
    if {[regexp {^(.*)\.first_stage(\[\d+\])?\$} [$inst getName] -> prefix index]} {
      if {![dict exists $second_stages $prefix$index]} {
        utl::error FLW 912 "[$inst getName] has no second stage."
      }
      lappend unit [dict get $second_stages $prefix$index]
      dict set paired [dict get $second_stages $prefix$index] 1
    }
    lappend units [list [x_of $inst] $unit]
  }
  set units [lmap entry $units {
    expr {[dict exists $paired [lindex $entry 1 0]] ? [continue] : $entry}
  }]

  # west to east, split evenly between the domain's chains
  set units [lsort -real -index 0 $units]
  set share [expr {int(ceil(double([llength $units]) / [llength $chains]))}]

  foreach chain $chains {
    set members [lrange $units 0 [expr {$share - 1}]]
    set units [lrange $units $share end]

    # one group a clock net, each in serpentine rows 5 um high
    set groups {}
    foreach member $members {
      lassign $member x unit
      set clock [[[lindex $unit 0] findITerm CLK] getNet]
      dict lappend groups [$clock getName] [list [expr {int([y_of [lindex $unit 0]] / 5.0)}] $x $unit]
    }
    set order {}
    foreach clock [lsort [dict keys $groups]] {
      set group {}
      set flip 0
      set rows [lsort -integer -index 0 [dict get $groups $clock]]
      foreach row [lsort -integer -unique [lmap entry $rows {lindex $entry 0}]] {
        set in_row [lsort -real -index 1 [lsearch -all -inline -integer -index 0 $rows $row]]
        if {$flip} {
          set in_row [lreverse $in_row]
        }
        foreach entry $in_row {
          lappend group {*}[lindex $entry 2]
        }
        set flip [expr {!$flip}]
      }
      lappend order $group
    }

    # port, flops with a lockup latch between clock groups, port
    set previous [port_net scan_in\[$chain\]]
    set previous_clock ""
    set last ""
    set length 0
    foreach group $order {
      if {$previous_clock ne ""} {
        set latch [new_cell [primary DLLx1] scan_lockup_$lockups [x_of $last] [y_of $last]]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect $previous_clock
        set previous [new_net scan_lockup_${lockups}_q]
        [$latch findITerm Q] connect $previous
        incr lockups
      }
      foreach flop $group {
        [$flop findITerm SI] connect $previous
        [$flop findITerm SE] connect $scan_enable
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
          $output connect [new_net scan_${chain}_$length]
        }
        set previous [$output getNet]
        set last $flop
        incr length
      }
      set previous_clock [[[lindex $group 0] findITerm CLK] getNet]
    }

    # the port buffer of scan_out, beside the pin, takes the last flop in place of the tie that held it
    set port [$block findBTerm scan_out\[$chain\]]
    set port_net [$port getNet]
    set driver [driver_of $port_net]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      [[$driver getInst] findITerm A] connect $previous
    } else {
      if {$driver ne ""} {
        $driver disconnect
      }
      set box [$port getBBox]
      set buffer [new_cell [primary BUFx2] scan_out_buffer_$chain [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $port_net
    }
    utl::info FLW 913 "Scan chain $chain holds $length flops."
  }
}

# ties and buffers left without a load
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [loads_of $net]] || [llength [$net getBTerms]]} {
          set used 1
        }
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

global_connect
utl::info FLW 914 "Inserted $lockups lockup latches."
