First placement of both levels
==============================

Both levels were taken through floorplan and timing-driven placement at commit
``c26f423`` with ``make pcs_lane-place`` and ``make pcs_tile-place`` (four
threads, slow and fast corners, ideal clocks, parasitics estimated from
placement, scan flops swapped and chains stitched). The pictures are drawn by
flow/scripts/layout_picture.py from the placed databases, one colour a unit.

Lane
----

.. image:: img/pcs_lane_place.png
   :width: 300

The outline follows from the cell area at 58% utilization: 69.9 by 99.4 um,
24,395 placed instances, 3,939 um2 of cells, 57% after placement. The receive
buffer (blue) fills the west half and the transmit buffer (lilac) the east
half. The encoder (yellow) sits between them, the receive gearbox (magenta)
and transmit gearbox (mint) at the south edge under their clock pins.

::

  slow corner: setup WNS 0.0 ps, setup TNS 0.0 ps, hold WNS 0.0 ps
  slow corner: worst setup slack 96.2 ps, worst hold slack 23.9 ps
  fast corner: setup WNS 0.0 ps, setup TNS 0.0 ps, hold WNS -21.6 ps
  fast corner: worst setup slack 180.4 ps, worst hold slack -21.6 ps

The worst setup endpoints are lane outputs against the 700 ps output budget
that the lane keeps for the top. The worst register-to-register path is the
receive buffer's read address fanning out to the 151-bit read multiplexer,
with 286 ps to spare. The fast-corner hold miss is on short paths that the
clock tree stage repairs; no hold repair runs before the tree.

Tile
----

.. image:: img/pcs_tile_place.png
   :width: 700

The die is 621.7 by 172.9 um. The floorplan script counts the wires that cross
each vertical cut of the strip in a trial placement. The worst cut is beside
bank 2's SRAM column, with 1,152 wires, not at the center cut that the plan
counted (about 870), so the strip is 65.9 um high instead of about 50. The
strip holds 8,101 um2 of cells, 21% of its free area, because its height is set
by wiring. The release stages sit along the north edge of the west half under
their ports, the decoder (olive) at the center and the registers at the east
end.

::

  slow corner: setup WNS 0.0 ps, setup TNS 0.0 ps, hold WNS 0.0 ps
  slow corner: worst setup slack 18.9 ps, worst hold slack 38.1 ps
  fast corner: setup WNS 0.0 ps, setup TNS 0.0 ps, hold WNS 0.0 ps
  fast corner: worst setup slack 218.5 ps, worst hold slack 4.3 ps

The worst path is the decoder's round-robin grant: from the grant pointer
through the priority logic to the select of the granted lane's syndromes,
which drives 40 multiplexers through a chain of three buffers::

  u_rs_decoder.grant_pointer[0] -> u_rs_decoder.input_syndrome[34]
  927.2 ps arrival, 946.1 ps required, 18.9 ps slack

Before the clock tree, scan_clk reaches the clock muxes and the lanes without
buffers, with up to 4.2 ns of slew. The tree stage must fix this.

What was not run
----------------

No clock tree, routing, extraction, IR drop, DRC or LVS. The lane views that
the tile reads come from the placed lane with the planned insertion delays
standing in for the tree. The scan chains are stitched but unbalanced (lane rx
chain 1,436 flops, tx chain 355) and have not been simulated.
