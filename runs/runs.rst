Runs
====

Each row is one run that decided something. Slack and hold are the worst at
the slow and fast corner respectively, with ideal clocks and estimated
parasitics before the clock tree. Area is standard-cell area.

=====================================  ==========  ===============  ========  ======  ==========  =====  ============  =========
run                                    level       stage reached    WNS (ps)  TNS     hold (ps)   ovfl   DRC           area um2
=====================================  ==========  ===============  ========  ======  ==========  =====  ============  =========
`First synthesis`_                     pcs_lane    synthesis        n/a       n/a     n/a         n/a    n/a           3,505
`First synthesis`_                     pcs_tile    synthesis        n/a       n/a     n/a         n/a    n/a           6,497
`First placement of both levels`_      pcs_lane    placement        0 (+96)   0       -21.6       n/a    not routed    3,939
`First placement of both levels`_      pcs_tile    placement        0 (+19)   0       +4.3        n/a    not routed    8,101
`Lane clock tree and global route`_    pcs_lane    global route     0 (+16)   0       +9.0        0      not routed    n/a
`Lane to GDS and sign-off`_            pcs_lane    GDS, ECO         0 (+40)   0       +2.2        0      0             3,927
`Tile clock trees`_                    pcs_tile    global route     -2.5      -2.5    -4.7        0      stopped       n/a
`Tile to GDS and sign-off`_            pcs_tile    GDS, ECO         0 (+12)   0       -7.8        0      0             7,876
`Tile closure`_                        pcs_tile    GDS, ECO         -17.9     -17.9   +2.2        0      0             8,275
`Release 1.0`_                         pcs_lane    GDS, ECO         0 (+40)   0       +2.2        0      0             3,927
`Release 1.0`_                         pcs_tile    GDS, ECO         0 (+3)    0       +2.7        0      0             8,275
`Release 1.0, repeated`_               pcs_lane    GDS, ECO         0 (+40)   0       +2.2        0      0             3,927
`Release 1.0, repeated`_               pcs_tile    GDS, ECO         0 (+3)    0       +2.0        0      stopped       n/a
`Release 1.1, development run`_        pcs_lane    GDS, ECO (A)     0 (+55)   0       +6.4        0      0             4,051
`Release 1.1, development run`_        pcs_lane    GDS (B)          0 (+55)   0       +0.3        0      0             4,053
`Release 1.1, development run`_        pcs_tile    GDS, ECO         0 (+14)   0       +2.8        0      0             8,462
`Release 1.1`_                         pcs_lane    GDS              0 (+55)   0       +0.3        0      0             4,053
`Release 1.1`_                         pcs_tile    GDS, ECO         0 (+4)    0       +5.3        0      0             8,541
`Release 1.1, second release run`_     pcs_lane    GDS              0 (+55)   0       +0.3        0      0             4,053
`Release 1.1, second release run`_     pcs_tile    GDS, ECO         0 (+4)    0       +5.3        0      0             8,541
`Release 1.1, third release run`_      pcs_lane    GDS              0 (+55)   0       +0.3        0      0             4,053
`Release 1.1, third release run`_      pcs_tile    GDS, ECO swaps   0 (+10)   0       +6.1        0      0             8,842
`Release 1.1, fourth release run`_     pcs_lane    GDS              0 (+55)   0       +0.3        0      0             4,053
`Release 1.1, fourth release run`_     pcs_tile    GDS, ECO swaps   0 (+10)   0       +6.1        0      0             8,842
`Release 1.2, functional ECO`_         pcs_tile    ECO run 1 swaps  0 (+10)   0       +5.3        0      0             n/a
`Release 1.2`_                         pcs_lane    GDS              0 (+55)   0       +0.3        0      0             4,053
`Release 1.2`_                         pcs_tile    ECO routing      n/a       n/a     n/a         0      not ended     n/a
`Release 1.2`_                         pcs_lane    GDS              0 (+55)   0       +0.3        0      0             4,053
`Release 1.2`_                         pcs_tile    GDS, ECO swaps   0 (+10)   0       +6.1        0      0             8,842
`Release 1.2`_                         pcs_tile    ECO, 2 routes    0 (+8)    0       +1.7        0      0             9,029
`Release 1.2, functional ECO`_         pcs_tile    ECO, slew swaps  0 (+8)    0       +1.7        0      0             9,029
=====================================  ==========  ===============  ========  ======  ==========  =====  ============  =========

The records are in this folder: `First synthesis`_, `First placement of both
levels`_, `Bench and mutants`_, `Lane clock tree and global route`_, `Coverage`_,
`Lane to GDS and sign-off`_, `Tile clock trees`_, `Tile to GDS and sign-off`_,
`Tile closure`_, `Release 1.0`_, `Release 1.0, repeated`_, `Release 1.1,
development run`_, whose lane rows are its lane A (routed twice) and lane B
(the committed flow, routed once), `Release 1.1`_, `Release 1.1, second
release run`_, `Release 1.1, third release run`_, whose tile row's ECO is
five threshold-voltage swaps and no second route, and `Release 1.1, fourth
release run`_, which rebuilt the third run's databases byte for byte in less
time, `Release 1.2, functional ECO`_, whose row gives development run 1's
own measure after 105 threshold-voltage swaps (-51.7 ps as routed), and
`Release 1.2`_, whose first two rows are its first release run, with the
ECO tile still in detailed routing when that part of the record was
written, and whose next three are its second release run: the lane, the
frozen tile and the ECO tile after two route attempts, which failed its
sign-off on slew. The last ECO row is that tile with the check step's slew
swaps, the ECO tile that passed its sign-off. The repeated tile row gives the ECO's own figures on its re-extracted routes,
since that run's sign-off of the tile was stopped before its verdict.
The global-route rows have propagated clocks and global-route parasitics, and
the GDS rows are the sign-off command's own figures (extracted parasitics,
worst of every mode and corner).

Release history
---------------

Release 1.0, at ``82ef350``, was the first signed-off release (`Release
1.0`_). One ``make signoff`` from a clean checkout and an empty build folder
rebuilt both levels to GDS with their ECOs in 4 h 58 min. Both levels ended
``SIGNOFF PASS`` with and without the release bars, every project check and
planted fault passed, and ``make handoff`` made every item. Its flow carried
the tile's closure (`Tile closure`_). Clock slew and port skew were met by a
24-pin cap on the tree stage's leaf balancing, and data slew by repeaters at
most 170 um apart and a design-rule repair on global-route parasitics at half
the slew limit. Shift hold at the transmit ports was met by a 15 ps extra
margin on the data ports in the ECO, and func setup on the transmit port
paths by keeping that margin off ``ltx_valid``. The SRAM orientation is
judged by one per-SRAM rule in both checks. The release was repeated on a
second machine from ``fd26d53`` (`Release 1.0, repeated`_), which rebuilt
both levels with the same ECO and file sizes but was stopped before the
tile's verdict, the flow running 22 to 64% slower there.

After release 1.0 the project's checks gained a fourteenth planted fault at
``19875ff``, which inverts the tile's trunk where it drives a lane's clock
pin, and a fifteenth, which moves a transmit port register away from its
pins. The flow's checks have nine planted faults, the ninth an abstract whose
blockage moved 11 nm.

The development of release 1.1 on ``main`` (`Release 1.1, development
run`_) repaired both modes' hold after the tree and at global route, through
shift mode's port budgets in the flow's constraints and, in the lane,
crossing exceptions that name the functional clocks there, so that the lane
is routed in detail once. An ECO stage measures the routed level in both
modes, repairs by sizing for setup and by buffers for hold, and reroutes only
on a miss. The transmit and receive port registers and the relays' lane-side
registers are placed beside their pins before global placement, in place of
the regions, and the utilization check reports where they and the SRAM pin
cells end up. The lane's abstract equals the routed lane's by construction,
with a check in the views stage, and the tile times the lanes by the routed
lane's views from its tree on. Detailed routes are pinned at 10 threads
(lane) and 14 (tile). ``make signoff`` runs one sign-off run a level under
the release bars, ``make record`` makes the recording runs, and
``tb/pending`` is the one list of open items. The lane's rows of
``runs/signoff.csv`` come from lane B of that run, which has the committed
flow.

Release 1.1 was run clean four times, each a ``make signoff`` from a clean
clone and an empty build folder that ended ``SIGNOFF PASS`` at both levels
under ``--release``, with every project check and the hand-off passing.

- ``29d703c`` in 3 h 54 min (`Release 1.1`_). The tile was still routed in
  detail twice, with 81 cells added or resized in its ECO, setup +4.1 ps
  and hold +5.3 ps.
- ``b691789`` in 3 h 9 min (`Release 1.1, second release run`_). On a
  routed level that misses hold, the ECO stage first swaps cells on the hold
  paths to their slower threshold-voltage twins, which have the same LEF
  view, so that no cell or wire moves and no detailed route follows. The
  swaps are kept only when both modes then meet. On the tile they mended
  every shift-mode miss (-4.2 to +3.9 ps) but not func mode's, so the tile
  was routed twice again with the same 81 cells. ``make signoff`` runs the
  project's checks and the hand-off beside the tile's sign-off run.
- ``cb0a60b`` in 2 h 3 min (`Release 1.1, third release run`_). The tile's
  tree stage repairs hold with a 20 ps margin and design rules with global
  route's slew margin on placement parasitics, where a buffer costs a small
  part of what it costs on global-route parasitics, and global route's hold
  repair ends inside its budget with every endpoint at its margin. The lanes'
  receive and transmit chain inputs get 20 ps more hold in the flow's
  constraints, and the lanes' core chain ports get shift mode's budgets. The
  ECO's swap step also mends a setup miss by faster threshold-voltage twins,
  and five swaps mended the routed tile's 2.8 ps setup miss, so the tile was
  routed in detail once. ``make signoff`` runs the planted faults beside the
  project's checks. The tile's rows of ``runs/signoff.csv`` come from run D
  of this record, a recording run of the committed flow.
- ``53af02b`` in 1 h 51 min (`Release 1.1, fourth release run`_). The
  lane's timing views, the two modes' tree reports and the ECO's measuring
  sessions run side by side. Global route takes 8 threads at the lane and 10
  at the tile, at which it gave the same databases as at 4. The stock final
  report leaves out its drop analysis, which nothing read. The hand-off
  starts with the project's checks, since it reads none of their files, and
  the tile's sign-off run under the release bars takes ``-j 12``. The run
  rebuilt the third run's databases byte for byte, with tile setup +10.3 ps,
  hold +6.1 ps and one detailed route. Scaled by the slower machine's ratios
  on the same-work stages within the run, it would take 3 h 3 min to 4 h
  28 min there (3 h 26 min on the summed ratio). This is an estimate, not a
  run there. The third run, on a faster spell of this machine, gave ratios up
  to 2.91, which would put this run at 5 h 24 min.

Release 1.2 adds the ``LOCK_LOST`` register as a functional ECO on release
1.1's routed tile (`Release 1.2, functional ECO`_). Its first release run,
of ``6eb60f8`` on a slower machine of this kind, rebuilt release 1.1 with
the lane's ``SIGNOFF PASS`` and the tile's release 1.1 timing in 3 h 18 min,
and had not ended the ECO's detailed route 4 h 52 min after its start
(`Release 1.2`_). Its second release run, of ``27f5a53`` on another
machine of this kind, ended in 3 h 35 min with ``SIGNOFF PASS`` for the
lane and the frozen tile, every project check passing and the ECO routed
in two attempts, and the ECO tile's run failed on the slew of two new
nets, the ``nets_rerouted`` goal and its missing record row. With the
check step's slew swaps and the re-derived goal, of ``4c78e18``, the ECO
tile of that build passed its sign-off under the release bars with record
20 of 20 (`Release 1.2, functional ECO`_). No clean ``make signoff`` of
that commit has run in one piece, and release 1.1 stays the signed-off
design.

The figures that moved against release 1.0:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - 1.1 development run
     - release 1.1 (third and fourth release runs)
   * - clean ``make signoff``, on the machine that ran it
     - 4 h 58 min
     - n/a
     - 2 h 3 min (third), 1 h 51 min (fourth)
   * - detailed routes of the lane
     - two (ECO of 29 cells)
     - one (nothing to repair as routed)
     - one (nothing to repair as routed)
   * - detailed routes of the tile
     - two (ECO of 625 cells)
     - two (ECO of 91 buffers and 10 resized cells, for a setup miss of
       19.9 ps and a hold miss of 1.4 ps)
     - one (5 cells swapped to faster threshold-voltage twins for a setup
       miss of 2.8 ps as routed)
   * - tile setup, worst
     - +3.2 ps (transmit port path)
     - +14.1 ps (decoder input arbitration), transmit ports +17.6 ps
     - +10.3 ps (decoder syndrome inputs)
   * - tile hold, worst
     - +2.7 ps
     - +2.8 ps
     - +6.1 ps
   * - lane setup and hold
     - +40.2 ps, +2.2 ps
     - +54.9 ps, +0.3 ps
     - +54.9 ps, +0.3 ps
   * - core_clk port skew
     - 42.1 ps
     - 22.5 ps
     - 25.5 ps
   * - tile placed cells, cell area
     - 58,121, 8,275 um2
     - 60,783, 8,462 um2
     - 65,980, 8,842 um2
   * - lane placed cells
     - 24,804
     - 26,538
     - 26,538
   * - tile power, IR drop
     - 166.6 mW, 1.89%
     - 167.1 mW, 1.46%
     - 167.4 mW, 1.55%
   * - tile global route, detailed route, ECO (s)
     - 2,091, 2,912, 3,083 (8 threads)
     - 2,243, 1,278, 1,770 (14 threads, another machine)
     - 1,106, 1,213, 301 (third, global route at 4 threads), 913, 1,195, 243
       (fourth, global route at 10 threads, detailed route at 14)

.. _First synthesis: first_synthesis.rst
.. _First placement of both levels: first_placement.rst
.. _Bench and mutants: bench_and_mutants.rst
.. _Lane clock tree and global route: lane_clock_tree.rst
.. _Coverage: coverage.rst
.. _Lane to GDS and sign-off: lane_full_pass.rst
.. _Tile clock trees: tile_clock_tree.rst
.. _Tile to GDS and sign-off: tile_full_pass.rst
.. _Tile closure: tile_closure.rst
.. _Release 1.0, repeated: release_1_0_repeat.rst
.. _Release 1.0: release_1_0.rst
.. _Release 1.1, development run: release_1_1_development.rst
.. _Release 1.1: release_1_1.rst
.. _Release 1.1, second release run: release_1_1_second.rst
.. _Release 1.1, third release run: release_1_1_third.rst
.. _Release 1.1, fourth release run: release_1_1_fourth.rst
.. _Release 1.2, functional ECO: release_1_2_eco.rst
.. _Release 1.2: release_1_2.rst
