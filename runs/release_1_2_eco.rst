Release 1.2, functional ECO
===========================

Release 1.2 adds the ``LOCK_LOST`` register (Diadem-PCS interface, Release
1.2 adds one register) to release 1.1's routed tile as a functional ECO. The
RTL and bench change is one patch, ``eco/lock_lost.patch``, which
``eco/stage.sh source`` applies to a copy of the frozen sources. The copy is
synthesized with the release's own settings, and ``eco/stage.sh edit``
carries the difference into the tile's final database. The lanes, the SRAMs,
the ports, the clock tree and every cell that the ECO keeps stay where
release 1.1 put them. This record gives the synthesized difference and the goals derived
from it, the development runs that decided the stage, and the ECO of the
release run (run record Release 1.2).

The synthesized difference
--------------------------

``eco/cones.py`` compares the frozen tile's ``synth.v`` with the patched
copy's. Thirty registers have a new next-state function: the eight new
``u_cfg_regs.lock_lost[i]`` flags, and the read data, read response, write
response and write strobe registers of the register port, whose decode
now maps ``0x00C``. Synthesis renamed nine registers of the same nets
(``u_lane_statsN.lock_loss_counted`` for ``event_stage[9]`` in each lane's
statistics, and ``u_rx_release3.port_first`` for ``stats_codeword``), and
the script pairs them with their old names::

  PASS eco_cones: 30 changed registers (8 new), 1460 cone cells in 35 masters, 835 leaves, 9 renamed registers paired

The fan-in cones of the 30 registers are copied whole, down to 835 leaves
(registers, ports and macro outputs of the frozen tile), with the synthesis
buffers dropped. The old cones' cells that then drive nothing are removed.

Goals
-----

The goals on the frozen check's figures come from that difference before
the release run, and stand in ``signoff/pcs_tile_lock_lost.toml``:

==================  =====  =====  =====================================================
figure              min    max    derivation
==================  =====  =====  =====================================================
``cells_added``     1,468  3,600  1,460 cone cells and 8 registers, at most one buffer
                                  beside each of the 835 leaves, and the repair's
                                  buffers on the new nets (989 in development run 2)
``cells_moved``            0      every start cell keeps its place
``nets_rerouted``          5,000  the new cells' nets (at most 1,468 + 835 + 989), the
                                  835 leaf nets that take a new load and the 6 scan and
                                  clock nets of the new registers, 4,133 in all, and a
                                  fifth more for the old cones' inputs that lose loads
                                  and the neighbours that the router moves
==================  =====  =====  =====================================================

The frozen check allows the 1,358 removed cells by name
(``signoff/pcs_tile_lock_lost_removed.toml``, written by ``eco/removed.py``)
and the eight new registers on the clock tree (``u_cfg_regs.lock_lost*``),
for the reason given in the ``[frozen]`` table.

The stage
---------

``eco/lock_lost.tcl`` runs in one OpenROAD session on the frozen
``6_final.odb``:

#. The fillers are removed, the new registers (``SDFHx1``) and cone cells are
   made, and the changed registers take their new data inputs.
#. The dead cells of the old cones are swept, back from the old data nets to
   registers, macros and the clock tree.
#. The new cells are placed at the mean of the pins that they connect,
   iterated 40 times with the start cells fixed, so that the cones settle
   between the registers that they read and the ones that they feed.
#. A leaf net that takes two or more new loads, or one new load more than
   20 um from its driver, gets a ``BUFx2`` beside the driver for its new
   loads (the taps).
#. Each new register is clocked from the nearest ``core_clk`` leaf of the
   top's register tree that has fewer than 24 pins, and the eight are
   stitched ahead of the nearest core register, on its chain.
#. The new cells are legalized with every start cell locked.
#. Every start cell and every net that the stage did not make is held
   (``dont_touch``). Timing uses the frozen tile's extracted SPEF for the
   held nets and placement parasitics for the new ones, and
   ``repair_design``, ``repair_timing -setup`` and ``repair_timing -hold``
   work on the new nets alone.
#. The wires of every net that changed are removed, ``global_route`` routes
   the nets without wires, and ``detailed_route`` routes them in detail.

``eco/stage.sh check`` then extracts and measures both modes with the frozen
flow's own ECO sessions, and on a miss runs its threshold-voltage swaps,
which move no cell and no wire. ``eco/stage.sh final`` runs the stock final
stage and GDS.

Development runs
----------------

Development ran in a clone on release 1.1's build from its fourth release
run, byte for byte that run's databases. What each attempt showed:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - attempt
     - what was seen
     - what changed
   * - incremental global route (``-start_incremental`` and
       ``-end_incremental``) around the edits
     - the router crashed in ``updateDirtyRoutes`` on the database read back
       from ``6_final.odb``
     - plain ``global_route``, which takes a routed net as it stands and
       routes only the nets without wires
   * - every leaf net held from the repair, with the new loads on it
     - ``read_address[5]`` took 356 loads, and setup read -2,111 ps before
       repair
     - a buffer beside the driver for each leaf net with two or more new
       loads, so that the repair can buffer the new loads
   * - placement parasitics for every net
     - 2,671 setup and slew violations on nets of the frozen tile that the
       routed tile does not have
     - the frozen tile's extracted SPEF read after the placement estimate
   * - detailed route of the new nets
     - ``DRT-1231`` (a pin without an access point) on
       ``u_bank0.read_hold[164]/SE``, a net that the ECO did not touch
     - the stage reads the pin from the log, removes that net's wires and
       routes again, up to four attempts
   * - run 1, with 31 taps (nets with two or more new loads)
     - routed with 0 violations in 29 min 44 s at 12 threads, 24.5 GB;
       func setup -51.7 ps as routed and +10.2 ps after 105 swaps; the
       sign-off run failed ``electrical`` on 13 pins (slew 0.609 ns at
       ``eco_tap_20/A`` and 0.536 ns at ``place9202/A``, against 0.32 ns at
       SS), all on held leaf nets with one far load
     - taps also for a leaf net with a new load more than 20 um from its
       driver, placed beside the driver
   * - run 2, with 813 taps
     - 2,281 cells placed, 989 repair buffers on 483 nets, 4,347 nets routed;
       the machine stopped during the second detailed-route attempt
     - none; the release run is the first complete run of this stage

In run 1 the sign-off run passed ``frozen`` (7 of 7 items), ``equiv``,
``gatesim``, ``slack``, ``power``, ``ir``, ``lvs``, ``routing``, ``rtl``,
``coverage``, ``bench``, ``crossings`` and ``structure``, and failed only
``electrical``; it had not reached ``drc``, ``mutants``, ``goals`` and
``record`` when the machine stopped. The project's checks on run 1's ECO
tile passed scan shift (chain 33, the eight new registers at position
3,906), reset simulation, Gray buses, SLVT share, utilization and clock
tree; flat timing and the planted chain-order fault had not ended.

The func setup miss of run 1 (-51.7 ps as routed) lay on old receive
release paths (``transport_data``) at the west end of the tile, which the
ECO did not change. Its cause was not found.

The ECO in the release run
--------------------------

In the first release run of release 1.2 (run record Release 1.2) the stage
started at 12:19:37 UTC from the rebuilt tile, whose databases gave release
1.1's figures (setup -2.8 ps as routed, +10.3 ps after five swaps, hold
+5.3 ps). The edit's lines, from ``eco_lock_lost.log``::

  [INFO FLW-1302] ECO swept 1358 cells of the old cones.
  [INFO FLW-1316] ECO added 813 buffers beside registers and ports that the cones load more than once or far away.
  [INFO FLW-1304] New registers stitched ahead of u_cfg_regs.lane_enable\[5\]$_SDFFE_PN0P_, 8.3 um away.
  [INFO FLW-1305] ECO placed 2281 cells.
  [INFO FLW-1306] Before repair: setup -1060.8 ps, hold -14.7 ps.
  [INFO RSZ-0038] Inserted 989 buffers in 483 nets.
  [INFO FLW-1308] After repair: setup 10.3 ps, hold -14.7 ps; 0 start cells given their masters back.
  [INFO FLW-1309] ECO cleared the wires of 1077 nets.
  [INFO GRT-0014] Routed nets: 4347

The 3,270 new cells are the 1,460 cone cells, the 8 registers, the 813
taps and the 989 repair buffers, inside the ``cells_added`` goal of 1,468
to 3,600. The design-rule repair found 532 slew violations and 23 long
wires on the new nets and resized 240 new cells. The setup that remains
after repair (+10.3 ps) is release 1.1's worst path, the decoder's syndrome
inputs, and the hold of -14.7 ps is on ``u_lane3/scan_in[2]``, a held
path of the frozen tile that the ECO session times in the flow's
constraints, with scan enable free; neither path has a new cell. The eight
registers took pins on three leaves of the top's register tree:

========================================  ==============  ==================================================
leaf                                      pins after ECO  registers
========================================  ==============  ==================================================
``clknet_leaf_372_core_root_clk_regs``    24              ``lock_lost[1]``, ``[2]``, ``[3]``, ``[6]``
``clknet_leaf_373_core_root_clk_regs``    23              ``lock_lost[0]``, ``[4]``, ``[5]``
``clknet_leaf_384_core_root_clk_regs``    9               ``lock_lost[7]``
========================================  ==============  ==================================================

Each register stands 14.4 to 16.5 um from its leaf's driver, and no leaf
went over the 24-pin cap. Global route had no overflow on any layer
(140,076 um of new wire).

The detailed route did not end by the time of this record:

- Attempt 1 stopped at once on ``DRT-1231`` at
  ``u_bank0.read_hold[164]/SE`` (``net9959``), as in development.
- Attempt 2 ran its first pass in 24 min 31 s (5,774 violations) and its
  first optimization pass in 27 min 10 s (1,092), at 12 threads beside the
  frozen tile's sign-off run at ``-j 8``, with 25.1 GB at the peak. In its
  second optimization pass, at 732 violations, it stopped on ``DRT-1231``
  at ``u_lane_stats4.event_stage[6]/SI`` (``net17568``), a scan link that
  the ECO did not touch.
- Attempt 3 started at 13:53 from the 732 violations. Its first pass ended
  with 7,170, and at 14:15 its first optimization pass stood at 5,557.

So the routed ECO tile's timing, its slew, the frozen check's figures and
the layout picture of this run are not in this record. Development run 1,
on the faster machine, took 29 min 44 s for the whole detailed route at
the same thread count, and met ``DRT-1231`` only once.

Open
----

- The ECO tile is not signed off. The tap change that answers run 1's slew
  failure has not reached a sign-off run, and neither have ``drc``,
  ``mutants``, ``goals`` and ``record`` on any ECO tile.
- The func setup miss of run 1 (-51.7 ps as routed, on unchanged receive
  release paths) has no cause found. In run 1, leaf nets with one new load
  carried it unbuffered and at any distance, so the new wire loaded the old
  paths; the taps beside the drivers take that load off, but no run has
  measured it yet.
- The detailed route meets ``DRT-1231`` on pins of cells that it did not
  touch, twice in the release run, and the stage allows four attempts.
