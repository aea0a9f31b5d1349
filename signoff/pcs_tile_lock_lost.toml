include = ["signoff/pcs_tile.limits.toml", "signoff/pcs_tile_common.toml", "signoff/pcs_tile_lock_lost_removed.toml"]
name = "pcs_tile_lock_lost"
# the patched copy of the sources, and its design description, are made by make eco-source
design = "build/pcs_tile_lock_lost/design.json"
patience = 3

[files]
synth = "build/pcs_tile_lock_lost/src/build/pcs_tile/synth.v"
odb = "build/pcs_tile_lock_lost/6_final.odb"
gds = "build/pcs_tile_lock_lost/6_final.gds"

# the routed tile of release 1.1 is the start; the ECO places, clocks and routes only its own cells
[frozen]
start = "build/pcs_tile/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the dead gates of the replaced read data, read response, write response and write strobe cones are removed, and the eight new LOCK_LOST registers take clock pins on existing core_clk leaves"

# the ECO's size, from the synthesized difference before the run (run record Release 1.2, functional ECO):
# 1,460 cone cells and 8 registers, 31 buffers beside registers and ports that the cones load more than
# once, and up to a fifth more for the repair's buffers; no start cell moves
[[goal]]
figure = "cells_added"
min = 1499
max = 1800

[[goal]]
figure = "cells_moved"
max = 0

# the nets of the new cells (1,499), the registers and ports that the cones read (835) and the scan and
# clock nets of the new registers (6), 2,340 in all, and a quarter more for the repair's buffers, the old
# cones' inputs that lose loads and the neighbours that the router moves
[[goal]]
figure = "nets_rerouted"
max = 2925
