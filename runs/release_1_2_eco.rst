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
``nets_rerouted``          8,100  the new cells' nets (at most 1,468 + 835 + 989), the
                                  835 leaf nets that take a new load and the 6 scan and
                                  clock nets of the new registers, 4,133 in all, the
                                  1,358 nets of the swept cells, the 1,258 routed nets
                                  that ``eco/access.py`` listed in the first release
                                  run's placement, 6,749 in all, and a fifth more for
                                  the old cones' inputs that lose loads, the nets that
                                  stop an attempt and the neighbours that the router
                                  moves
==================  =====  =====  =====================================================

The ``nets_rerouted`` bound was 5,000 in the first release run and 6,500 in
the second, each derived before its run. Neither derivation counted the
1,358 nets of the swept cells, which go with them and which the frozen
check counts among the rerouted nets. The second release run read 6,809
and missed the bound of 6,500, and the goal was then re-derived with that
term; no release run has read the bound of 8,100 yet (see the second
release run below).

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
#. The wires of every net that changed are removed, and the session writes
   the placed database, ``eco_placed.odb``.
#. ``eco/access.py`` lists the routed nets beside the change (within one
   detailed-route window of a new cell or of a pin of a net without wires)
   that have a pin which a window edge of the detailed router's first three
   passes cuts less than 20 database units from its side, where that side
   has no access point (see the development table below).
#. The route runs in sessions of its own (``eco/route.tcl``), each from the
   placed database: the listed nets lose their wires, ``global_route``
   routes every net without wires, and ``detailed_route`` routes the tile.
   An attempt that stops on ``DRT-1231`` (a pin without an access point)
   adds that pin's net to a retry list and exits, and the next attempt
   starts again from the placed database with that net cleared too, up to
   four attempts.

``eco/stage.sh check`` then extracts and measures both modes with the frozen
flow's own ECO sessions, and on a miss runs its threshold-voltage swaps,
which move no cell and no wire. Since the second release run, it then
swaps the driver of each new net whose slew at SS is over 300 ps (the
limit of 320 ps less 20 ps) to its twin one step faster in threshold
voltage, which also moves no cell and no wire (``eco/slew.tcl``), and
measures both modes again. ``eco/stage.sh final`` runs the stock final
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
   * - the two ``DRT-1231`` stops of the first release run, read against
       the pins' shapes and the router's windows of 7 global-route cells
       (570 database units each)
     - both pins are cut by a window edge a few units in, with no access
       point on the cut side: ``u_bank0.read_hold[164]/SE`` by x line 119
       (11 units) and y line 271 (3 units) in pass 0;
       ``u_lane_stats4.event_stage[6]/SI`` by x line 716 (8 units), a line
       of the offset -5 of pass 2, where it stopped
     - the stage clears such nets near the change before the first
       attempt (``eco/access.py``)
   * - ``pin_access`` alone, on the frozen final database, on the ECO's
       global-route database and on a padded variant
     - every pin got a preferred access point, and the stored access
       points equal the frozen tile's; about 7,681 pins of the tile have a
       cut of 3 units or less by some window edge
     - only the nets within one window of the change are listed
       (1,258 in the first release run's placement)
   * - placement padding of one site around each new cell, detailed route
       on the padded database
     - stopped at once at ``u_bank0.read_hold[164]/SE``, as without it
     - padding dropped
   * - the in-session restart of the first release run (a net's wires
       removed and ``detailed_route`` run again in the same session)
     - its third attempt began from the second attempt's state, 7,170
       violations after its first pass
     - each attempt in a session of its own from the placed database,
       with the nets of earlier stops on a retry list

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

The ECO in the first release run
--------------------------------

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

The ECO in the second release run
---------------------------------

In the second release run (run record Release 1.2), of ``27f5a53``, the
stage started at 19:05:23 UTC from the rebuilt frozen tile, whose own
sign-off run passed with record 20 of 20. The edit gave the first release
run's lines again, one for one (1,358 cells swept, 813 taps, 2,281 cells
placed, setup -1,060.8 ps before repair, 989 repair buffers on 483 nets,
setup +10.3 ps after it, 1,077 nets cleared), and wrote the placed database
at 19:07:45. The eight registers took pins on the same three leaves
(21 to 24 pins after the ECO), and were stitched ahead of
``u_cfg_regs.lane_enable[5]``, 8.3 um away. The route, from
``eco_access.log`` and ``eco_route_N.log``::

  eco access: 32055 pins of routed nets near the change checked, 1258 nets with a pin cut off from its access points by a window edge listed for a fresh route
  [INFO FLW-1319] Route attempt 1: 1258 more nets cleared.
  [INFO GRT-0014] Routed nets: 5605
  [WARNING FLW-1317] Detailed route attempt 1 stopped at u_bank0.read_hold\[164\]$_SDFFE_PN0P_/SE; net9959 is routed afresh in the next.
  [INFO FLW-1319] Route attempt 2: 1259 more nets cleared.
  [INFO GRT-0014] Routed nets: 5606
  [INFO DRT-0267] cpu time = 04:07:34, elapsed time = 00:45:19, memory = 19792.86 (MB), peak = 24386.04 (MB)
  [INFO ANT-0001] Found 0 pin violations.

Attempt 1 stopped 51 s into the first pass, at the pin of the first
release run's first stop, which lies 34.9 um from the nearest new cell and
so outside the access list's reach. Attempt 2, with ``net9959`` cleared
too, passed the second optimization pass, where the first release run
had stopped on ``u_lane_stats4.event_stage[6]/SI`` (on the access list in
this run), and ended with 0 violations: 8,113 after the first pass, then
1,197, 796, 355, 251, 204, 60, 10, 3, 3, 5, 1 and 0 at the twelfth
optimization pass, at 12 threads beside the frozen tile's sign-off run at
``-j 8``. The edit step, with both attempts, took 3,468 s and ended at
20:03:11.

A standalone count on the placed database, with the window rule of
``eco/access.py`` but without its distance to the change, lists 7,734
nets of the tile, ``net9959`` among them; restricted to the windows
within the bounding boxes of the nets without wires it lists 3,746, and
not ``net9959``. So the stop of attempt 1 is not predicted by the
distance to the change, and the retry list caught it. Why the router's
first pass takes up a routed net so far from any change was not found.

The check step, on the extracted routes::

  eco: as routed, [INFO FLW-0952] shift before: setup 664.5 ps, hold -6.9 ps
  eco: as routed, [INFO FLW-0952] func before: setup 8.3 ps, hold -6.9 ps
  eco: after the swaps, [INFO FLW-0952] shift before: setup 664.5 ps, hold 1.4 ps
  eco: after the swaps, [INFO FLW-0952] func before: setup 8.3 ps, hold 1.4 ps

The swaps were six in shift mode and none in func mode. The frozen tile
read setup +10.3 ps and hold +5.3 ps in the same sessions before its own
swaps. The check took 362 s and the final stage 168 s, and the ECO tile's
final database was written at 20:12:03, 1 h 7 min after the frozen
tile's. Its picture, new cells
red and the removed cells' places green, with the lanes and SRAMs as
boxes (``eco/picture.tcl``):

.. image:: img/pcs_tile_lock_lost_1_2.png

The new cells lie in the top's north half, from about 370 to 550 um along
the tile's length, above the lanes; the removed cells stood mostly in the
western part of that area.

The ECO tile's sign-off run under the release bars (``-j 6``, 20:12 to
21:04) ended::

  SIGNOFF FAIL pcs_tile_lock_lost (not signed off): 28 passed; failed: electrical, goals, record; not applicable: antenna, rebuilt, faults
  FAIL  electrical   11 of 13 items passed, 267 s
          fail slew/func/SS: 4 pins over; worst eco_87799_/A1 0.3411 ns (at most 0.32), eco_72587_/Y 0.3376 ns (at most 0.32)
  FAIL  goals        7 of 8 items passed, 0 s
          fail nets_rerouted: 6809 (at most 6500)
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for pcs_tile_lock_lost: run once with --record, and commit it

It passed ``frozen`` (7 of 7; the placement allowance matched the 1,358
removed cells and the clock-tree allowance the 8 new registers),
``slack`` (42 of 42), ``drc`` (3,151 s), ``lvs``, ``routing``, ``equiv``,
``rtl``, ``gatesim`` (24 of 24), ``bench`` (33 of 33), ``coverage``,
``mutants`` (2,727 s), ``power``, ``ir`` and the rest. The frozen check's
figures: 3,270 cells added, 1,358 removed, 4 resized, 0 moved and 6,809
nets rerouted; the sign-off's own figures: setup +8.3 ps, hold +1.7 ps,
cell area 9,028.6 um2 (8,841.5 before the ECO) and power 167.46 mW. The
project's checks on the ECO tile (``make eco-scripts``) passed every one:
scan shift through every chain, with the eight registers on chain 33 at
position 2,785, the planted chain-order fault failing as planted, reset
simulation, Gray buses, SLVT share, utilization, clock tree and flat timing.

The three failures and what answers each:

- ``electrical``: two new nets, each an ``INVx1`` of a cone driving one
  ``OA21x2`` input about 48 um away (``eco_net_35101_`` and
  ``eco_net_34405_``), read 0.341 and 0.337 ns at SS, against 0.32. The
  edit's design-rule repair timed them by placement parasitics. The check
  step now swaps such drivers to the twin one step faster in threshold
  voltage (``eco/slew.tcl``). On this run's tile the two swaps to
  ``INVx1_ASAP7_75t_L`` took them to 282.7 and 278.3 ps, and setup and
  hold measured +8.3 and +1.4 ps in both modes again. A first try of the
  script with a target of 0.30, which the timer reads in ps, stopped as it
  should at its first net of a start cell (``_00563_``) and wrote nothing.
- ``goals``: a comparison of the start and final DEF of the frozen check
  gives 3,270 new nets, 1,358 removed with the swept cells and 2,204
  rerouted nets that both hold (6,832 in all, against the tool's 6,809),
  and of the 2,204, 1,077 have new connections, 1,049 are on the access and
  retry lists and 78 are neighbours that the router moved. The bound of
  6,500 had left out the swept cells' nets, and the goal is now 8,100
  (section Goals).
- ``record``: the ECO configuration had no row in ``runs/signoff.csv``.
  Its first run with ``--record`` writes it.

The ECO tile with the slew repair
---------------------------------

On a copy of the second release run's build, in a development clone at
``4c78e18`` (with this record's text uncommitted), ``eco/stage.sh check``
and ``eco/stage.sh final`` ran again from that run's routed ECO database,
since only their inputs had changed; the edit and its route were not run
again. The check gave the release run's lines, then::

  eco: [INFO FLW-1321] Slew repair round 1: 2 nets of new cells over 300 ps.
  eco: [INFO FLW-1321] Slew repair round 2: 0 nets of new cells over 300 ps.
  eco: [INFO FLW-1323] Slew repair: 2 drivers swapped to a faster twin.
  eco: after the slew swaps, [INFO FLW-0952] shift before: setup 664.5 ps, hold 1.4 ps
  eco: after the slew swaps, [INFO FLW-0952] func before: setup 8.3 ps, hold 1.4 ps
  eco: after the slew swaps, timing met

in 498 s, and the final stage took 152 s. The ECO configuration then ran
once with ``--record`` (``-j 7``), which wrote its rows of
``runs/signoff.csv``, and beside it once under the release bars (``-j 7``,
``--out`` a folder of its own), from 21:23 to 22:17 UTC::

  SIGNOFF PASS pcs_tile_lock_lost: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS pcs_tile_lock_lost: 31 passed; not applicable: antenna, rebuilt, faults

The release-bar run passed ``electrical`` (13 of 13; worst slew
0.2989 ns at ``eco_87399_/A1`` at SS), ``goals`` (8 of 8: 3,270 cells
added within 1,468 to 3,600, 0 moved, 6,809 nets rerouted within 8,100),
``frozen`` (7 of 7), ``slack`` (42 of 42), ``drc`` (3,030 s), ``mutants``
(2,507 s) and ``record`` (20 of 20). Its figures: setup +8.3 ps, hold
+1.7 ps, 9,028.6 um2 of cells, 673,180 um of wire (559,619 before the
ECO), 167.46 mW. ``make eco-scripts`` on the same tile passed 8 of 8,
with the eight registers on chain 33 at position 2,785 and the planted
chain-order fault failing as planted, and ``make handoff
HANDOFF_RUN=release-1.2`` made 40 of 40 items, whose manifest names the
ECO tile. The lane's items equal the release run's but for the date line
of the three SPEF files.

This is a sign-off of the ECO tile, not of release 1.2: its database comes
from the second release run of ``27f5a53`` with two steps of ``4c78e18``
run after it, and no clean ``make signoff`` of ``4c78e18`` has run in one
piece.

Open
----

- No clean ``make signoff`` of ``4c78e18`` or later has run in one piece,
  so release 1.2 is not released. By the second release run's parts, one
  would take about 3 h 37 min on that machine (the check step 136 s
  longer).
- Attempt 1 of the detailed route stops on ``DRT-1231`` at
  ``u_bank0.read_hold[164]/SE`` in every run so far, 34.9 um from the
  nearest new cell, and attempt 2, with its net cleared, routes. Why the
  first pass takes up a routed net so far from the change was not found.
- The func setup miss of development run 1 (-51.7 ps as routed, on
  unchanged receive release paths) did not come back: the second release
  run's ECO tile read +8.3 ps as routed. Its cause was not found.
- The ECO tile's hold is +1.4 ps in the check's sessions and +1.7 ps in
  the sign-off, after six threshold-voltage swaps in shift mode; as routed
  it read -6.9 ps.
