source $::env(PROJECT_DIR)/flow/scripts/trunk_clock.tcl

# clock nets are routed on M4 to M6, so the trees are sized with M5's resistance instead of the platform's average
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
# 80 um of M5 adds about 10 ps, which keeps the trunk's slew well inside the clock limit
set ::trunk_span 80.0

proc trunk_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 1200 "$inst_name is missing."
  }
  return [$inst findITerm $pin]
}

proc trunk_west_to_east {iterms} {
  set keyed [lmap iterm $iterms {list [lindex [trunk_xy $iterm] 0] $iterm}]
  return [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]
}

# a clock port's net, which must reach exactly the expected pins, cut from them; buffers between
# are taken out, because buffer_ports and repair_design treat scan_clk as data in the functional constraints
proc trunk_port {port expected} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 1201 "Port $port is missing or unconnected."
  }
  set net [$bterm getNet]
  set buffers {}
  set loads {}
  set queue [list $net]
  while {[llength $queue]} {
    set next [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$next getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }

  set found [lsort [lmap iterm $loads {$iterm getName}]]
  set wanted [lsort [lmap iterm $expected {$iterm getName}]]
  if {$found ne $wanted} {
    utl::error FLW 1202 "$port reaches {$found}, not {$wanted}."
  }
  foreach iterm $expected {
    $iterm disconnect
  }
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  if {[llength $buffers]} {
    utl::info FLW 1206 "Took [llength $buffers] buffers off $port."
  }
  return $net
}

# clock pins of the lanes and the top's clock muxes
set lanes [trunk_lanes]
set lane_core [trunk_west_to_east [lmap lane $lanes {trunk_iterm $lane core_clk}]]
set lane_scan [trunk_west_to_east [lmap lane $lanes {trunk_iterm $lane scan_clk}]]
set core_func [trunk_iterm u_core_clock_mux.u_cell A1]
set core_scan [trunk_iterm u_core_clock_mux.u_cell B1]
set cfg_func [trunk_iterm u_cfg_clock_mux.u_cell A1]
set cfg_scan [trunk_iterm u_cfg_clock_mux.u_cell B1]
set core_root [[trunk_iterm u_core_clock_mux.u_cell Y] getNet]
set cfg_root [[trunk_iterm u_cfg_clock_mux.u_cell Y] getNet]

# SRAMs come off the tree, because the tree builder would give them a macro tree of their own that is not
# balanced with the registers; each gets a buffer beside a leaf once the tree is built
set srams 0
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set clk [$inst findITerm clk]
  if {[$clk getNet] ne $core_root} {
    utl::error FLW 1203 "[$inst getName] is not clocked from [$core_root getName]."
  }
  $clk disconnect
  incr srams
}
if {!$srams} {
  utl::error FLW 1204 "No SRAM found in the tile."
}

# trunk rows just above the lanes, on the strip's lowest rows
set lane_top [ord::dbu_to_microns [[[$block findInst [lindex $lanes 0]] getBBox] yMax]]
set core_row [expr {$lane_top + 3.0}]
set scan_row [expr {$lane_top + 6.0}]
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]

# core_clk: a buffer at the pin, then an H-tree to the lanes and a branch to the top's mux
set core_net [trunk_port core_clk [list {*}$lane_core $core_func]]
lassign [trunk_xy [$block findBTerm core_clk]] x
set core_in [list $x [expr {$core_top - 1.0}]]
set net [trunk_buffer trunk_core_in {*}$core_in $core_net]
trunk_node $net $core_in $lane_core $core_row trunk_core
trunk_tap $net $core_in $core_func trunk_core_top

# cfg_clk: a buffer at the pin and a branch to its mux
set cfg_net [trunk_port cfg_clk [list $cfg_func]]
lassign [trunk_xy [$block findBTerm cfg_clk]] x
set cfg_in [list $x [expr {$core_top - 1.0}]]
set net [trunk_buffer trunk_cfg_in {*}$cfg_in $cfg_net]
trunk_tap $net $cfg_in $cfg_func trunk_cfg_top

# scan_clk: the same H-tree to the lanes' scan pins, fed from the west end, with both muxes tapped at its root
set scan_net [trunk_port scan_clk [list {*}$lane_scan $core_scan $cfg_scan]]
lassign [trunk_xy [$block findBTerm scan_clk]] x
set scan_in [list $x [expr {$core_top - 1.0}]]
set net [trunk_buffer trunk_scan_in {*}$scan_in $scan_net]
lassign [trunk_node $net $scan_in $lane_scan $scan_row trunk_scan] feed feed_from
trunk_tap $feed $feed_from $core_scan trunk_scan_top
trunk_tap $feed $feed_from $cfg_scan trunk_scan_cfg

# the tree builder works only below the muxes, or it would buffer the trunks again;
# gated nets get a tree only when they are listed
set clock_nets [list [$core_root getName] [$cfg_root getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $clock_nets]]
utl::info FLW 1205 "Trunks built; the tree builder takes [join $clock_nets {, }]."
