include = "signoff/pcs_lane.limits.toml"
design = "designs/pcs_lane.json"

[files]
synth = "build/pcs_lane/synth.v"
odb = "build/pcs_lane/6_final.odb"
gds = "build/pcs_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcs_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcs_lane_shift.sdc"]

# lane ports toward the top: the top's registers stand beside the lane, so the
# lane keeps 400 ps of each core_clk cycle for its inputs and 300 ps for its outputs
[[timing.port]]
name = "sd_rx_data*"
modes = ["func"]
input_ns = [0.06, 0.47]
against = "pin"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "sd_tx_data*"
modes = ["func"]
output_ns = [-0.06, 0.47]
against = "pin"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.7]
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
reason = "the flow swaps flops for scan flops and stitches the chains after placement; scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock tree to another"

[[crossing]]
scheme = "synchroniser"
from = ["lane_enable", "u_rx_buffer.read_gray", "u_rx_buffer.read_position[3]", "u_rx_buffer.write_gray", "u_rx_buffer.write_position[3]", "u_rx_gearbox.packet_lock", "u_rx_syndrome.slip_toggle", "u_rx_syndrome.swap_toggle", "u_tx_buffer.read_gray", "u_tx_buffer.write_gray"]
reason = "Gray pointers, whose top bit synthesis shares with the binary position; the lane enable and packet lock levels; the swap and slip toggles"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rx_rst_n", "tx_rst_n"]
reason = "outside pins, asserted asynchronously and synchronized in the lane"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rx_core_rst_n", "tx_core_rst_n", "u_rx_control.func_rst_n", "u_tx_control.func_rst_n", "u_rx_buffer.u_read_reset_sync.assert_stage[1]", "u_rx_buffer.u_write_reset_sync.assert_stage[1]", "u_tx_buffer.u_read_reset_sync.assert_stage[1]", "u_tx_buffer.u_write_reset_sync.assert_stage[1]"]
reason = "each elastic buffer takes the other side's reset through a reset synchronizer, so that a reset of either side empties it"

[[crossing]]
scheme = "qualified"
from = ["u_rx_buffer.storage"]
to = ["u_rx_buffer.read_data"]
reason = "an entry is read only after its write pointer has crossed the synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_tx_buffer.entries"]
to = ["u_tx_buffer.read_codeword"]
reason = "a codeword entry is read only after its write pointer has crossed the synchronizer"
