include = ["signoff/pcs_tile.limits.toml", "signoff/pcs_tile_common.toml"]
design = "designs/pcs_tile.json"
# the top holds about 217,000 placed instances, fillers included, so every tool gets three times its time-out
patience = 3

[files]
synth = "build/pcs_tile/synth.v"
odb = "build/pcs_tile/6_final.odb"
gds = "build/pcs_tile/6_final.gds"
