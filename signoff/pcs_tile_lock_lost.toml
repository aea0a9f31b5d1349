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

# the ECO's size, derived from the synthesized difference before the run (run record Release 1.2,
# functional ECO): its 1,460 cone cells and 8 registers, at most one buffer beside each of the 835 registers
# and ports that the cones read, and the repair's buffers on the new nets, which the development run put at
# 989; no start cell moves
[[goal]]
figure = "cells_added"
min = 1468
max = 3600

[[goal]]
figure = "cells_moved"
max = 0

# the nets of the new cells (at most 1,468 + 835 + 989), the 835 register and port nets that take a new
# load and the 6 scan and clock nets of the new registers, 4,133 in all; the 1,358 nets of the swept
# cells, which go with them and which the frozen check counts among the rerouted nets; the routed nets
# beside the change whose pins a router window cuts off from their access points, which are routed
# afresh (1,258 in the placement of the first release run, eco/access.py); 6,749 in all, and a fifth more
# for the old cones' inputs that lose loads, the nets that stop an attempt, and the neighbours that the
# router moves. The second release run's figure was 6,809 against the bound of 6,500 derived before it,
# which had left out the swept cells' nets.
[[goal]]
figure = "nets_rerouted"
max = 8100
