source $::env(PROJECT_DIR)/flow/scripts/tile_plan.tcl
source $::env(PROJECT_DIR)/flow/scripts/pins.tcl
source $::env(TILE_STRIP)

set plan [tile_plan $strip_height]

# pins: scan at the west end, receive ports over the west half, core_clk and core_rst_n at the centre,
# transmit ports over the east half, the AXI4-Lite port with cfg_clk and cfg_rst_n at the east end
lassign [dict get $plan die] die_x die_y width height
set center [expr {$width / 2}]
set pitch 0.192

edge_pins north [group_pins {scan_clk scan_mode scan_en scan_in scan_out}] 2.0 0.144

set span [expr {($center - 20.0) / 8}]
for {set port 0} {$port < 8} {incr port} {
  set pins [group_pins [list lrx_valid$port lrx_data$port]]
  edge_pins north $pins [expr {16.0 + $port * $span + ($span - [llength $pins] * $pitch) / 2}] $pitch
}
edge_pins north {core_clk core_rst_n} [expr {$center - 0.096}] 0.192

set axi [group_pins {cfg_clk cfg_rst_n s_axi_awvalid s_axi_awready s_axi_awaddr s_axi_wvalid s_axi_wready s_axi_wdata
  s_axi_wstrb s_axi_bvalid s_axi_bready s_axi_bresp s_axi_arvalid s_axi_arready s_axi_araddr s_axi_rvalid s_axi_rready
  s_axi_rdata s_axi_rresp}]
set axi_start [expr {$width - 2.0 - [llength $axi] * 0.144}]
edge_pins north $axi $axi_start 0.144

set span [expr {($axi_start - $center - 6.0) / 8}]
for {set port 0} {$port < 8} {incr port} {
  set pins [group_pins [list ltx_valid$port ltx_prim$port ltx_ready$port ltx_data$port]]
  edge_pins north $pins [expr {$center + 3.0 + $port * $span + ($span - [llength $pins] * $pitch) / 2}] $pitch
}

# each lane's serdes pins straight below its own
set lane_master [[ord::get_db] findMaster pcs_lane]
dict for {index place} [dict get $plan lanes] {
  lassign $place lane_x lane_y
  foreach mterm [$lane_master getMTerms] {
    set name [$mterm getName]
    if {![regexp {^(sd_rx_data|sd_tx_data|rx_clk|tx_clk|rx_rst_n|tx_rst_n)(\[\d+\])?$} $name -> base bit]} {
      continue
    }
    set box [$mterm getBBox]
    set x [expr {$lane_x + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    edge_pins south [list $base$index$bit] $x 0
  }
}
