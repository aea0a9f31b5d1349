source $::env(PROJECT_DIR)/flow/scripts/pins.tcl

set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set center [expr {$width / 2}]
set pitch 0.144

# north edge: scan at the west end, receive side west of core_clk, transmit side east of it
edge_pins north [group_pins {scan_clk scan_mode scan_en scan_in scan_out}] 1.0 $pitch

set receive [group_pins {rxp_valid rxp_second rxp_data rxs_valid rxs_syndrome rxs_time sts_packet_lock sts_codeword_lock sts_lock_loss}]
edge_pins north $receive [expr {$center - 0.5 - [llength $receive] * $pitch}] $pitch
edge_pins north {core_clk core_rst_n} $center $pitch

set transmit [group_pins {ctl_lane_enable ctl_time sts_prim_mismatch sts_tx_flush ltx_ready ltx_valid ltx_prim ltx_data}]
edge_pins north $transmit [expr {$center + 0.5}] $pitch

# south edge: each serdes clock at the middle of its quadrant with its data around it
foreach side {rx tx} quadrant {0.25 0.75} {
  set middle [expr {$width * $quadrant}]
  set data [bus_pins sd_${side}_data]
  set upper [lrange $data 0 14]
  set lower [lrange $data 15 end]
  edge_pins south [list ${side}_rst_n {*}$upper] [expr {$middle - 16 * $pitch}] $pitch
  edge_pins south [list ${side}_clk {*}$lower] $middle $pitch
}
