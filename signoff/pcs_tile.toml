include = "signoff/pcs_tile.limits.toml"
design = "designs/pcs_tile.json"
# the top holds about 217,000 placed instances, fillers included, so every tool gets three times its time-out
patience = 3

[files]
synth = "build/pcs_tile/synth.v"
odb = "build/pcs_tile/6_final.odb"
gds = "build/pcs_tile/6_final.gds"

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
