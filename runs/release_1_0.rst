Release 1.0
===========

Release 1.0 is one ``make signoff HANDOFF_RUN=release-1.0`` from a clean
clone of the repository, with ``build/`` a link to an empty folder, run under
``/usr/bin/time -v`` on this machine (15 cores, 47 GB). It rebuilt both levels
from RTL to GDS with their ECOs, ran a whole sign-off of each level that
recorded its figures, a second one under the release bars, the project's own
checks with their planted faults, and ``make handoff``.

The clone was made at ``8b390fa`` at 04:31 UTC. At 06:07, while the tile was
in detailed routing, it was moved forward to ``82ef350``, which changes only
``scripts/flat_timing.tcl`` and ``scripts/signoff.mk`` (the flat-timing check
and its planted fault). No flow stage and no sign-off run reads either file,
and the project's checks ran after the move, so every result below is that of
the files of ``82ef350``. The reason for the move is in the run record Tile
closure (The data ports' margin): the flat check took its port reference from
every register of the flat tile, lanes included.

The run took 4 h 58 min 20 s of wall time and ended with exit 0. The largest
resident set of any one process was 22.0 GB (``/usr/bin/time``; the tile's
detailed routing and ECO reroute, at about 20 GB by the router's own
figures). Its summary began::

  sign-off summary, 2026-12-21 09:29 UTC, commit 82ef350: signed off

Flow
----

The lane ran to its views first, then its routing and sign-off beside the
tile's stages, at four threads a stage and eight for routing:

=========  ========  ========
stage      pcs_lane  pcs_tile
=========  ========  ========
synthesis  89 s      100 s
floorplan  114 s     356 s
placement  266 s     991 s
tree       117 s     815 s
tree view  65 s      n/a
global     389 s     2,091 s
route      1,383 s   2,912 s
ECO        1,412 s   3,083 s
final      129 s     437 s
views      94 s      n/a
=========  ========  ========

The tile's stages ran slower than on the warm cache (placement 858 s, global
route 1,850 s, detailed route 2,482 s in the closure run), because the lane's
routing and other work shared the machine with them. The tile's ECO printed
the same lines as the warm-cache run of the same files::

  eco: 625 cells added
  eco: re-extracted, [INFO FLW-0952] shift before: setup 635.1 ps, hold 2.0 ps
  eco: re-extracted, [INFO FLW-0952] func before: setup 3.3 ps, hold 2.0 ps

Both levels' final netlists and SPEF equal the warm cache's byte for byte
(the SPEF's date line aside), and both GDS files have the same size with about
1,150 differing bytes, the cells' time stamps.

Sign-off
--------

The verdict lines::

  SIGNOFF PASS pcs_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pcs_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS pcs_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS pcs_tile: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The first of each pair is the recording run and the second the run under the
release bars (``--release``), which compared its figures with the record just
written. ``lock`` is not applicable in the clone, because the folder that the
locked limits come from is not beside it; the same check passes in the
development checkout. ``antenna`` is not applicable, because the kit has no
antenna rules.

The recording runs left the lane's rows of ``runs/signoff.csv`` unchanged and
renewed five of the tile's, against the closure run:

=================  ==============  ===========
figure             closure run     release 1.0
=================  ==============  ===========
setup slack        -17.9 ps        +3.2 ps
hold slack         +2.2 ps         +2.7 ps
power              166.618 mW      166.624 mW
cell area          8,275.35 um2    8,275.05 um2
wire length        525,184 um      525,298 um
=================  ==============  ===========

Tile figures from the recording run: setup +3.2 ps at SS (func, ``ltx_valid3``
to ``u_tx_relay3.skid_payload[0]``), hold +2.7 ps at FF (func and shift),
clock slew 49.0 ps at TT, core_clk port skew 42.1 ps at SS, data slew
219.5 ps at FF with no pin over, power 166.6 mW at TT, IR drop 1.89% (VDD)
and 1.34% (VSS), DRC in 1,868 s with no marker beyond the stock block's,
gatesim 24 of 24, coverage 100% of lines and 99.5% of branches, mutants 26 of
30 and 18 of 20. Lane figures: setup +40.2 ps, hold +2.2 ps, power 12.17 mW,
IR drop 0.25% and 0.27%.

Project checks
--------------

``make scripts-signoff`` passed all eleven checks, and ``make scripts-faults``
saw all thirteen planted faults fail as planted. From their logs:

==========================================  ===========================================
check                                       result
==========================================  ===========================================
scan shift, lane and tile                   every chain shifts in both final netlists
four-state reset simulation                 no control output unknown after reset
Gray buses, lane                            pass
SLVT share                                  lane 19.1%, tile 7.2% (4,200 of 58,121)
utilization, lane                           58.2% at floorplan, 59.6% routed
utilization, tile                           widest channel 8.01 um, 0 of 12 SRAMs
                                            facing away, pins in order
clock tree, core_clk over nine blocks       skew 69.0 ps and insertion 468.4 ps (SS),
                                            62.2 ps and 318.2 ps (FF)
core_clk at the lane pins                   229.8 to 238.4 ps (SS), 154.5 to 161.8 ps
                                            (FF)
rx_clk and tx_clk from the lane pin         188.1 and 187.1 ps, skew 9.6 and 18.9 ps
                                            (SS)
flat timing, func                           setup +3.2 ps (SS), hold +2.7 ps (FF)
flat timing, shift                          setup +339.2 ps (SS), hold +2.7 ps (FF)
==========================================  ===========================================

Hand-off
--------

``make handoff`` ended ``handoff: 40 of 40 items in build/handoff, commit
82ef350-dirty, run release-1.0``. The commit carries ``-dirty`` because the
recording runs had rewritten ``runs/signoff.csv`` by then. The manifest's
items, in bytes:

=======================================  ===========
item                                     bytes
=======================================  ===========
pcs_lane/pcs_lane.gds                    32,406,428
pcs_lane/pcs_lane.lef                    49,193
pcs_lane/pcs_lane.v                      2,900,392
pcs_lane/pcs_lane_SS.spef (TT, FF)       38,083,739
pcs_lane/pcs_lane_slow.lib               547,494
pcs_lane/pcs_lane_typical.lib            546,117
pcs_lane/pcs_lane_fast.lib               545,526
pcs_tile/pcs_tile.gds                    116,172,434
pcs_tile/pcs_tile.lef                    328,518
pcs_tile/pcs_tile.v                      6,795,790
pcs_tile/pcs_tile_SS.spef (TT, FF)       86,184,989
pcs_tile/pcs_tile_slow.lib               3,537,913
pcs_tile/pcs_tile_typical.lib            3,528,882
pcs_tile/pcs_tile_fast.lib               3,525,714
constraints/, 12 SDC files               85,614 to 587,845 each
constraints/clock_arrival.txt            2,747
constraints/readback.txt                 2,336
pins/pcs_tile_pins.txt                   129,796
pins/pin_order.txt                       2,622
reports/gray_buses_slow.txt              22,669
reports/gray_buses_fast.txt              22,668
reports/rx_latency.txt                   6,913
reports/clock_alignment_*.txt            874 to 906 each
=======================================  ===========

Excerpts of the two reports::

  worst bit 153.3 ps (u_lane6 tx_elastic_buffer read_gray), widest spread 20.3 ps (u_lane7 tx_elastic_buffer read_gray), 112 bits in 32 buses
  PASS gray_buses_flat

  offset                   lane   latency codewords   rx fill rx over/under   tx fill tx over/under  empty
  +100 ppm                    0  22 to 22       373    0 to 1         0 / 0    0 to 2         0 / 0     84
  +100 ppm                    1  22 to 22       366    0 to 1         0 / 0    0 to 4         0 / 0     63
  PASS rx_latency

The Gray-bus report is the flat tile at SS (at FF the worst bit is 77.9 ps and
the widest spread 10.2 ps), against 700 ps and 150 ps. The receive-latency
report gives 22 cycles on all 32 pairs of lane and far-end offset (+100 ppm,
0, -2,400 ppm and the spread-spectrum sweep) from RTL runs, with no overflow
or underflow of either elastic buffer. The sign-off's gate-level runs of the
final tile netlist print ``rx_latency_cycles 22`` in each of the 48 runs that
print it. The cfg_clk alignment reports bound cfg_clk to 45.2 ps before and
63.9 ps after core_clk over the three corners.

Compared with the warm cache
----------------------------

The README's figures before this run came from the closure run (``5df4dd5``)
and, for the ECO with the data ports' margin, from the warm cache with the
files of ``6a6a425``. The release run equals the second: the same ECO lines,
the same netlists and parasitics, and the same sign-off figures (setup
+3.2 ps, hold +2.7 ps). Against the closure run, the figures that moved are
those in the table above, all from the ECO. Of the project's checks, the clock-tree figures moved by up to 1 ps
(core_clk skew 69.0 against 68.0 ps at SS), since the ECO rerouted the tile;
the Gray buses, SLVT share, utilization and IR drop read as in the closure
run to the digits given.

What was not run or is open
---------------------------

- The locked limits were not compared in the clone (``lock`` not
  applicable), as above.
- The flow's own planted-fault script (``make flow-faults``, 8 of 8 caught)
  and ``make handoff-faults`` (7 of 7) ran on the warm cache of the same
  files, not in this run, because ``make signoff`` does not run them.
- The README's picture is the release's final tile, drawn from its
  ``6_final.odb`` by ``flow/scripts/layout_picture.tcl`` after the run.
- Setup at SS on the transmit port paths has 3.2 ps of margin, and hold at FF
  2.7 ps in the tile and 2.2 ps in the lane.
