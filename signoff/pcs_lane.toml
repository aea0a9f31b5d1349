include = "signoff/pcs_lane.limits.toml"
design = "designs/pcs_lane.json"

[files]
synth = "build/pcs_lane/1_synth.v"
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
