Tile to GDS and sign-off
========================

The tile was carried from its cached global-route database (built with the
SRAMs on tracks, see `Tile clock trees`_) through detailed route, ECO and
final, and its whole sign-off run was made on the result. The route ran with
the files of ``6f4923a`` and the ECO and final with those of ``22f1336``. The
lane had been rebuilt from its ECO first, with the hold-buffer budget of the
later files; its whole sign-off run then gave ``SIGNOFF PASS pcs_lane`` again
with the same figures as before (setup +40.2 ps, hold +2.2 ps, 12.17 mW).

.. _Tile clock trees: tile_clock_tree.rst

Detailed route
--------------

``make pcs_tile-route`` at eight threads took 3,123 s, 46 minutes of it in
the router, at a peak of 21.1 GB. Its iterations ended with 15,727, 1,487,
842, 3 and 0 violations. No SRAM pin lacked access. The antenna check
found 0 net and 0 pin violations. Wire: 526,713 um, mostly M4 (183,666 um),
M3 and M2, and 646 um on M7.

Lane views
----------

The tile's trees were balanced to the lane's views from its tree stage. The
routed lane's views have a shorter clock-to-output: 202.7 ps against 236.7 ps
at FF and 353.2 ps against 401.2 ps at SS for ``rxp_valid``. On the tile's
global-route database at FF, with placement estimates, the worst hold of the
paths out of the lanes fell from +29.2 ps with the tree-stage views to +4.3 ps
with the routed ones; the paths into the lanes gained (from -2.2 to +17.7 ps).
From ``22f1336`` on, the tile's ECO and final stages time the lanes by the
routed views.

ECO
---

The ECO extracted the routed tile and repaired hold in each mode with a 5 ps
margin and a budget of 1% of the instances::

  shift before: setup 687.7 ps, hold -20.2 ps   (388 endpoints, among them tx_relay skid registers and SRAM inputs)
  shift after:  hold 5.0 ps, 139 hold buffers, 322 cells in all
  func before:  setup 9.5 ps, hold -7.0 ps      (49 endpoints)
  func after:   hold 5.0 ps, 41 hold buffers

The added cells sent the tile through a full detailed route again (the stage
took 3,188 s), which ended with 0 violations and 0 antenna violations, and
526,943 um of wire. The final stage (424 s) merged the lane's GDS. The flow's
own final report gave 2.63% of IR drop with its default supply model; the
sign-off figure below is the one that counts.

.. image:: img/pcs_tile_final.png
   :alt: the routed tile, cells coloured by the unit of their nearest register

The picture is the final tile: eight lanes along the south edge, the strip of
four SRAM banks and the top's logic above them.

Whole sign-off run
------------------

``signoff run signoff/pcs_tile.toml --record`` ended::

  SIGNOFF FAIL pcs_tile (not signed off): 25 passed; failed: structure, slack, clocks, electrical

Passed, among others: drc (1,849 s, 227 of 1,134 windows), lvs (traced),
routing, gatesim 24 of 24, equiv, rtl, power (165.99 mW, each lane taken at
the 12.17 mW of its own run), ir (VDD 1.89%, VSS 1.34%, at most 2%), levels,
macros, crossings, coverage and mutants. Figures: setup +11.9 ps (func, SS),
hold -7.8 ps, 43,059 timed endpoints, 44,195 cells without buffers and ties
(at most 51,000), die 621.672 x 173.415 um (107,810 um2), 208,195 instances
in the top with fill.

The failed items::

  fail constant_output: 11 constant outputs not listed under [[allow]] what = "constant_output": s_axi_rdata[18], ...
  fail unread_input: 24 unread inputs not listed under [[allow]] what = "unread_input": s_axi_wdata[10], ...
  fail slew/func/SS: 108 pins over; worst place8114/Y 0.4087 ns (at most 0.32)
  fail slew/func/TT: 88 pins over; worst _81559_/A 0.3451 ns (at most 0.32)
  fail slew/func/FF: 104 pins over; worst _81559_/A 0.3626 ns (at most 0.32)
  (the same three in shift mode)
  fail hold/shift/FF: -0.007806 ns (at least 0), ltx_data3[11] to u_tx_relay3.skid_payload[11]$_SDFFE_PN0P_/D; 4 of 20148 endpoints miss
  fail port_skew/func/SS/core_clk: 0.050953 ns (at most 0.05), u_rx_release7.port_data[23]$_SDFF_PP0_/CLK at 0.4482, mean 0.3973; 14 of 1628 port registers over
  fail slew/func/TT: 130.09 ps (at most 60), u_rx_release7.port_data[23]$_SDFF_PP0_/CLK; 92 of 9478 pins over
  fail slew/shift/TT: 130.09 ps (at most 60), u_rx_release7.port_data[23]$_SDFF_PP0_/CLK; 92 of 9478 pins over

What each miss comes from, as read in the reports and the database:

* Structure: the read-data bits are those that no register of the map holds
  and the ID constant leaves at zero; the write-data bits are those above
  LANE_ENABLE's byte. Both follow from the register map, and are now listed
  under ``[[allow]]`` with that reason.
* Shift hold: the input-port paths ``ltx_data3`` into ``u_tx_relay3``'s skid
  registers. The ECO had brought them to +5 ps; the full detailed route after
  it moved their clock arrivals, and the port budget's reference, by up to
  12.8 ps.
* Data slew: BUFx2 placement buffers on long nets to the lanes' ``ltx_data``
  pins (``place8114`` drives one load at 408.7 ps) and a fanout-78 net. The
  tile's ECO repairs hold only.
* Clock slew and port skew: leaf ``clknet_leaf_244_core_root_clk_regs`` drives
  108 register clock pins from one BUFx12, and three more leaves drive 68 to
  77. The tree builder clustered the sinks by 20 within 50 um; the tree
  stage's own balancing step then moved 362 late registers onto earlier
  leaves with no cap on a leaf's pins (FLW-1228 in the tree stage's log).

The misses stand in ``signoff/pending``.

A design-rule ECO that was tried and left out
---------------------------------------------

A step ahead of hold repair was tried on a copy of the extracted database: it
split every clock leaf of more than 24 pins (8 leaves, 16 new leaf buffers)
and ran ``repair_design`` to 300 ps on the extracted parasitics (84 slew
violations, 157 buffers, 9 resized cells). Hold repair after it read
``func before: hold -77.2 ps`` and ``shift before: hold -35.5 ps``, and in
shift ran out of its budget at 594 buffers with -15.3 ps left. The new nets had
no parasitics while the nets they were cut from kept all of theirs, so the
split leaves' registers looked far earlier than their neighbours. The step
was not committed. A split needs parasitics for the new nets before hold is
repaired, or the leaf cap belongs in the tree stage's balancing.

The project's checks on the final results
-----------------------------------------

``make scripts-signoff`` on the final lane and tile::

  pass  scan shift, lane and tile (tile chains 32 and 33 of 4,698 flops, 34 of 72; each lane a stand-in)
  pass  reset simulation, Gray buses (lane's figures stand for all eight), SLVT share (tile 7.1%, lane 19.1%)
  pass  clock tree: core_clk over the nine blocks 481.4 ps insertion and 94.6 ps skew at SS
        (limits 600 and 100); rx and tx at most 188.3 ps and 18.9 ps from the lane pins
  FAIL  utilization, tile: SRAMs with pins away from their logic 3 of 12 (widest channel 8.01 um, no net above M7)
  FAIL  flat timing: shift fast, setup 483.9 ps, hold -13.6 ps (36 endpoints, -94.6 ps in all)

Flat timing, the tile with all eight lanes and their SPEFs::

  mode   corner   setup WNS   setup TNS   ends    hold WNS    hold TNS   ends
  func   slow          11.9         0.0      0        21.8         0.0      0
  func   fast         261.9         0.0      0         0.3         0.0      0
  shift  slow         339.2         0.0      0        10.4         0.0      0
  shift  fast         483.9         0.0      0       -13.6       -94.6     36

Its worst hold path is the same input-port path as the sign-off run's. The
scan-shift checks now also write each level's chain order, with ports and
inversions, to ``build/LEVEL/scan_chains.txt``.

make signoff
------------

``make signoff`` was then run with the files of ``f56d5ac`` on the warm build
cache, not from a clean checkout. It rebuilt the tile's ECO and final stages
(the ECO again added 363 cells), ran both whole sign-off runs, the project's
checks and their planted faults. Its summary (``build/signoff/summary.txt``)::

  sign-off summary, 2026-12-20 21:18 UTC: not signed off
  failed: scripts-signoff
  flow pcs_lane      pass (final views)
  flow pcs_tile      pass (final)
  signoff pcs_lane   SIGNOFF PASS pcs_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  signoff pcs_tile   SIGNOFF OPEN pcs_tile (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults
  scripts-signoff    FAIL
    FAIL  scripts-utilization-tile  FAIL utilization: SRAMs with pins away from their logic 3 of 12
    FAIL  scripts-flat-timing  FAIL flat_timing: shift fast: setup 483.9 ps, hold -13.6 ps
    (the other nine checks pass)
  scripts-faults     pass (all eleven planted faults fail their checks as planted)

The tile's run now passes structure with the ``[[allow]]`` entries, and its
record check found the rebuilt tile's figures equal to those recorded above.
Every open item of the tile's run is matched to its row in
``signoff/pending``; the two failing project checks have project rows there.

A trial of the fixes, not committed
-----------------------------------

A copy of the project, with the build cache copied up to the tile's placement,
was taken from the tree stage to GDS with three changes: the tree stage's leaf
balancing moves a register only onto a leaf with fewer than 24 register pins;
the design-rule repair at global route aims 20% under the slew limit; the ECO's
hold margin is 10 ps with a budget of 2%. The tree stage then moved 156 late
registers (362 before) and ended at 51.0 ps of skew over the nine blocks. The
global route's repair found 83 slew violations (5 before). The ECO added 1,315
cells in shift and 66 in func (func setup +14.4 ps), and the route after it
ended at 0 violations. ``signoff run --only slack,clocks,electrical`` on its
final database::

  OPEN  electrical   slew/func/SS: 54 pins over; worst place8088/Y 0.4033 ns (at most 0.32)
  OPEN  slack        hold/shift/FF: -0.004498 ns, ltx_data3[10] to u_tx_relay3.skid_payload[10]$_SDFFE_PN0P_/D; 2 of 20148 endpoints miss
  FAIL  clocks       pending/slew/*: nothing fails under the pending row pcs_tile:clocks:slew/*: remove the row
                     pending/port_skew/func/SS/core_clk: nothing fails under the pending row ...: remove the row
  figures: setup_slack_ns=0.012408 hold_slack_ns=-0.004498

The leaf cap clears the clock slew and the port skew. The slew margin halves
the data-slew misses but leaves BUFx2 buffers on long lane-input nets, and the
larger hold margin still leaves two input-port endpoints after the reroute.
The trial ran no whole sign-off run and is not in the committed flow.

What is open
------------

* The four tile misses above, and the two project misses (flat shift hold at
  FF, SRAM orientation).
* The leaf cap in the tree stage's balancing, a design-rule repair that sees
  parasitics on the nets it makes, and a hold margin on the input ports that
  allows for the ECO's reroute.
