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
