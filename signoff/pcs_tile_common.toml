[[mode]]
name = "func"
sdc = ["constraints/pcs_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcs_tile_shift.sdc"]

[[macro]]
name = "fakeram_32x46"

[[macro]]
name = "pcs_lane"
lef = "build/pcs_lane/pcs_lane.lef"
gds = "build/pcs_lane/6_final.gds"
lib = { slow = "build/pcs_lane/views/pcs_lane_slow.lib", typical = "build/pcs_lane/views/pcs_lane_typical.lib", fast = "build/pcs_lane/views/pcs_lane_fast.lib" }
report = "build/signoff/pcs_lane/report.json"

# ports that the limits leave to the project; the scan ports hold still in functional mode, and
# the chains of the east lanes cross the die to the west-end scan pins, so they keep 250 ps
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# scan is added after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the top's chains after placement; the top's scan_out bits are tied low in the RTL"

[[allow]]
what = "constant_output"
names = ["s_axi_rdata[18]", "s_axi_rdata[19]", "s_axi_rdata[20]", "s_axi_rdata[21]", "s_axi_rdata[23]", "s_axi_rdata[24]", "s_axi_rdata[25]", "s_axi_rdata[26]", "s_axi_rdata[27]", "s_axi_rdata[29]", "s_axi_rdata[31]"]
reason = "unused register bits read zero (Diadem-PCS interface, Registers): no register holds these bits, and the ID register's constant 32'h50435331 has them at zero"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "only LANE_ENABLE takes write data, bits 7:0 under s_axi_wstrb[0]; a write to a WC register clears it whatever the data (Diadem-PCS interface, Registers)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock tree to another"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "cfg_rst_n"]
reason = "outside pins, asserted asynchronously and synchronized beside their pins"

[[crossing]]
scheme = "other"
from = ["rx_rst_n*", "tx_rst_n*"]
to = ["u_lane*.rx_rst_n", "u_lane*.tx_rst_n"]
reason = "each lane synchronizes its own receive and transmit resets, which the lane's own run checks"
