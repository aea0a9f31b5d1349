include = "signoff/pcs_tile.limits.toml"
design = "designs/pcs_tile.json"

[files]
synth = "build/pcs_tile/1_synth.v"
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
lib = { slow = "build/pcs_lane/pcs_lane_slow.lib", typical = "build/pcs_lane/pcs_lane_typical.lib", fast = "build/pcs_lane/pcs_lane_fast.lib" }
report = "build/signoff/pcs_lane/report.json"

# ports that the limits leave to the project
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
