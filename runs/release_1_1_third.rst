Release 1.1, third release run
==============================

This record has two parts: the development runs that decided this
release's flow changes, each started from the databases of the second
release run (run record Release 1.1, second release run), and the third
``make signoff HANDOFF_RUN=release-1.1`` from a clean clone of the commit
that carries them.

The changes since the second release run
----------------------------------------

Against ``b691789``, the commit of the second release run:

- The tile's tree stage repairs hold on placement parasitics with a margin
  of 20 ps instead of 10, and runs a design-rule repair with global route's
  slew margin (half the 320 ps limit) ahead of it, on placement parasitics
  too (``PCS_CTS_SLEW_MARGIN``). A hold buffer cost about 0.02 s there and
  0.3 to 0.55 s in the repair on global-route parasitics, whose work these
  take over.
- The tile's flow constraints give the lanes' receive and transmit chain
  inputs (``scan_in[4n+2]``, ``scan_in[4n+3]``) 20 ps more hold than their
  functional budget, and the lanes' core chain ports (``scan_in[4n]``,
  ``scan_in[4n+1]`` and their outputs) shift mode's budgets against
  scan_clk, their inputs with the same 20 ps more.
- The routed tile's ECO repairs a setup miss by swaps to the faster
  threshold-voltage twin (RVT to LVT, LVT to SLVT) before the hold swaps, so
  that a small setup miss no longer costs a detailed route either.
- The tile's global-route hold repair is one call again (the rounds of
  ``b691789`` are gone, as on ``main`` since ``a08a31c``).
- ``make signoff`` runs the planted faults of the project's checks beside
  the checks themselves, and the hand-off after the checks, all beside the
  tile's sign-off run.

The development runs
--------------------

Each run copied the second release run's lane and the tile's placed
database (``place.odb``; the third started from its ``cts.odb``) into a
build folder of its own, with a clone of ``main`` and the change under
test, and ran the tile's stages from there with the committed stage script
and thread counts (four threads for the tree and global route, fourteen for
detailed routing). Up to three ran side by side, so their seconds are
longer than alone would be.

Run A raised the tree stage's hold margin from 10 to 20 ps and gave the
lanes' receive and transmit chain inputs their 20 ps more. Its tree stage
took 593 s; the hold repair there found 11,019 endpoints under the margin
and added 10,151 buffers in 222 s (5,785 in 127 s at 10 ps). Global
route's design-rule repair still found 1,248 slew misses (1,941 buffers,
531 s), and its hold repair began with 1,182 path ends under the margin
(9,186 in the second release run) and 693 endpoints. Run A was stopped during that repair,
once run B had shown more.

Run B added the design-rule repair on placement parasitics to run A. In
the tree stage it found 723 slew misses and added 1,247 buffers in 632
nets, and the hold repair added 10,208 buffers in 241 s; that repair ends
with ``RSZ-0064`` and leaves some endpoints short (the lanes' chain inputs
with their 20 ps more, for one). Global route took 1,076 s::

  pin access and global route                          338 s
  design-rule repair (598 slew misses, 896 buffers)    203 s
  incremental route after it                            41 s
  setup repair, 25 ps margin                            62 s
  hold repair, 15 ps margin                            292 s
  incremental route after it                            25 s
  second design-rule repair and its route               28 s

  [INFO FLW-0963] Hold repair: 1037 path ends under the 15 ps margin, shortfall 7824.8 ps, worst -66.4 ps.
  [INFO RSZ-0032] Inserted 901 hold buffers.
  [INFO FLW-0965] Hold repair ended: 0 path ends under the 15 ps margin, shortfall 0.0 ps, worst 15.0 ps.

so the hold repair ended inside its budget for the first time, with every
endpoint at the margin. Detailed routing took 1,303 s. As routed::

  eco: as routed, [INFO FLW-0952] shift before: setup 664.5 ps, hold -20.5 ps
  eco: as routed, [INFO FLW-0952] func before: setup -6.0 ps, hold 3.8 ps
  eco: after the swaps, [INFO FLW-0952] shift before: setup 664.5 ps, hold -11.1 ps

The shift-mode misses were the lanes' core chain inputs,
``scan_in[1]`` and ``scan_in[0]`` to ``u_lane0``: the flow's constraints
gave those ports their functional budgets only, so nothing repaired their
shift hold before routing, and the path is the port, its input buffer and
the lane pin, about 20 ps against about 108 ps of hold that the lane's
view asks at its scan_clk pin. A session on the routed database read
-13.3 ps there at FF, where the second release run's routed tile read
+1.3 ps with the same data path: scan_clk reached the lane's pin 11.5 ps
later (279.5 against 268.0 ps) and the registers' mean arrival, from which
the port budget counts, 3.4 ps earlier. The func-mode miss was the decoder's syndrome input
``u_rs_decoder.input_syndrome[9]`` (+3.6 ps estimated at global route).
The buffer repair added 6 hold buffers and resized 6 cells, and after the
second detailed route the tile read shift hold +5.5 ps, func setup
+16.9 ps and func hold +5.5 ps (ECO stage 1,695 s).

Two changes followed from run B. The lanes' core chain ports got shift
mode's budgets in the flow's constraints, their inputs with the same 20 ps
more. And the swap step of the ECO got setup swaps to faster twins: a
session on run B's routed database, in func mode, took setup from -6.0 to
+10.8 ps with 7 swaps (two BUFx6f from LVT to SLVT, four OAI21 from RVT to
LVT, one hold buffer from RVT to LVT), hold staying at +3.8 ps. OpenROAD's
own ``repair_timing -sequence vt_swap`` stopped there with a segmentation
fault in ``GlobalRouter::addDirtyNet``, so the step swaps by
``replace_cell``, as the hold swaps do.

Run C tried the other way for the receive and transmit chain inputs, on
the second release run's tree: before the general hold repair at global
route, one repair whose margin lay 10 ps below every other endpoint's slack,
with those inputs' minimum input delay lowered for it::

  [INFO FLW-0966] Chain input repair: worst 12.1 ps at u_lane3/scan_in[3] against its own 35 ps margin; other endpoints from -14.6 ps.
  [INFO RSZ-0032] Inserted 16 hold buffers.
  [INFO FLW-0968] Chain input repair ended: worst 36.9 ps at u_lane1/scan_in[2] against its own 35 ps margin.

in 17 s. Its global route was stopped after that, since run B's tree stage
took over the rest of its work; that repair is not in the flow.

Run D is the committed flow: run B with the two changes. Its tree stage took 719 s
(beside run B's ECO), with the same design-rule repair (723 slew misses,
1,247 buffers) and 10,212 hold buffers; the probe session on its tree
database read the ports' shift-mode path ``scan_in[1]`` to ``u_lane0`` at
+17.7 ps against its 20 ps more (two hold buffers on it). Global route
took 1,131 s, its repairs as in run B (598 slew misses and 896 buffers,
243 s; hold repair from 1,037 path ends under the margin to none, 901
buffers, 304 s), and estimated func setup +3.6 ps. Detailed routing took
1,145 s, and the ECO stage 300 s::

  eco: as routed, [INFO FLW-0952] shift before: setup 664.6 ps, hold 5.3 ps
  eco: as routed, [INFO FLW-0952] func before: setup -2.8 ps, hold 5.3 ps
  eco: [INFO FLW-0973] func ECO swapped 5 cells.
  eco: after the swaps, [INFO FLW-0952] shift before: setup 664.6 ps, hold 5.3 ps
  eco: after the swaps, [INFO FLW-0952] func before: setup 10.3 ps, hold 5.3 ps
  eco: after the swaps, timing met
  eco: 0 cells added or resized

The five swaps were two BUFx6f from LVT to SLVT and three OAI21 from RVT to
LVT on the decoder's syndrome inputs ``input_syndrome[9]``, ``[6]`` and
``[25]`` (-2.8 to +20.7 ps at the worst). So the tile was routed in detail
once, and the final stage took 247 s. The tile's rows of
``runs/signoff.csv`` were renewed from this build by a recording run
(below), since its added buffers move the cell area by more than 2% from
the rows of the development run of release 1.1.

The recording run
-----------------

``signoff run signoff/pcs_tile.toml --record -j 14`` on run D's build
(23:05 to 23:28 UTC, beside nothing but a layout picture) ended::

  SIGNOFF PASS pcs_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with ``lock`` passing and these figures written to the tile's rows of
``runs/signoff.csv``: cell area 8,841.5 um2 (8,462.3 in the rows of the
development run of release 1.1, 8,540.6 in the first two release runs),
wire length 559,619 um, power 167.37 mW, setup +10.3 ps, hold +6.1 ps. The
lane's rows stand, since the lane's flow did not change.

The release run
---------------

``make signoff HANDOFF_RUN=release-1.1`` ran from a clean clone of
``cb0a60b`` (the flow of ``bb375cd`` and the renewed record), with
``build/`` a link to an empty folder, under ``/usr/bin/time -v`` on one
machine of this kind (15 cores, 47 GB), beside the folder that the locked
limits come from, so ``lock`` ran at both levels. It started at 23:30:00
UTC on 2026-12-22, with nothing else running beside it.

The lane repeated the earlier release runs (routed once, nothing to repair)
and its run under the release bars (``-j 6``, 00:02:05 to 00:13:36) ended::

  SIGNOFF PASS pcs_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with ``record`` 20 of 20. The tile repeated run D to the digit: the same
repairs at the tree stage (723 slew misses, 1,247 buffers; 10,212 hold
buffers) and at global route (598 slew misses and 896 buffers; hold repair
from 1,037 path ends under the margin to none, 901 buffers), the same
estimate (func setup +3.6 ps at SS, hold +14.3 ps at FF), and the same
routed result and swaps::

  eco: as routed, [INFO FLW-0952] shift before: setup 664.6 ps, hold 5.3 ps
  eco: as routed, [INFO FLW-0952] func before: setup -2.8 ps, hold 5.3 ps
  eco: [INFO FLW-0973] func ECO swapped 5 cells.
  eco: after the swaps, [INFO FLW-0952] func before: setup 10.3 ps, hold 5.3 ps
  eco: after the swaps, timing met
  eco: 5 cells swapped to another threshold voltage, none added or moved
  eco: 0 cells added or resized

so the tile was routed in detail once. Its global route's parts::

  pin access and global route                          339 s
  design-rule repair (598 slew misses, 896 buffers)    248 s
  incremental route after it                            43 s
  setup repair, 25 ps margin                            60 s
  hold repair, 15 ps margin                            276 s
  incremental route after it                            25 s
  second design-rule repair and its route               30 s
  tree report                                           18 s

The tree stage's script took 616 s (448 s in the second release run), of
which the hold repair 280 s (127 s). The tile's run under the release bars
(``-j 10``, 01:01:54 to 01:28:12, of which ``drc`` 1,578 s) ended::

  SIGNOFF PASS pcs_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with ``record`` 20 of 20 against the renewed rows and ``lock`` passing:
setup +10.3 ps (func, SS), hold +6.1 ps (FF), cell area 8,841.5 um2, 65,980
placed cells, wire length 559,619 um, power 167.4 mW, IR drop 1.55%,
core_clk port skew 25.5 ps. The layout picture drawn from its final
database is byte for byte the one drawn from run D's
(``img/pcs_tile_1_1_third.png``).

Beside it, ``scripts-signoff`` passed 11 of 11 (01:01:54 to 01:21:48;
tile SLVT share 6.2%, SRAM pin cells at most 169.9 um from their pin edge,
transmit port registers at most 10.4 um from their pins) and
``scripts-faults`` 15 of 15 failed as planted (01:01:54 to 01:17:49); then
``make handoff`` made 40 of 40 items (to 01:32:34). The summary::

  sign-off summary, 2026-12-23 01:32 UTC, commit cb0a60b: signed off

.. image:: img/pcs_tile_1_1_third.png
   :alt: The tile of the third release run of release 1.1 after routing and its ECO

Time
----

The run ended with exit 0 after 2 h 2 min 37 s of wall time (``make``'s own
count 7,358 s); the largest resident set of one process was 23.7 GB.
Stage seconds, beside the second release run and the slower machine's clean
run of ``c0cbeab``:

============  ====  ==========  ============  =====  ==========  ============
stage         lane  lane, 2nd   lane, slower  tile   tile, 2nd   tile, slower
============  ====  ==========  ============  =====  ==========  ============
synthesis     51    61          118           72     74          185
floorplan     69    77          118           205    208         395
placement     146   156         300           409    489         1,190
tree          177   191         177           723    561         1,062
abstract      47    50                        n/a    n/a
global route  555   604         564           1,106  3,050       2,706
route         653   701         2,001         1,213  1,202       4,823
ECO           93    86          2,320         301    1,671       5,108
final         80    78          165           239    237         533
views         55    66                        n/a    n/a
============  ====  ==========  ============  =====  ==========  ============

Critical path: the lane to its views (23:30:00 to 00:02:04; the tile's
placement was done at 23:49:34 and waited 12.5 minutes), the tile's tree
(to about 00:14), global route (00:32:36), route (about 00:52:50), ECO
(about 00:57:50), final (01:01:53), then the project's checks and the hand-off after them
(to 01:32:34), which end 4.4 minutes after the tile's sign-off run beside
them. The slowest stage is now the tile's detailed route (1,213 s), then
its global route (1,106 s), its tree (723 s) and the lane's detailed route
(653 s); after the final database, the tile's ``drc`` (1,578 s) and the
hand-off, which waits for the scan check's chain order.

The fit on the slower machines is an estimate. Eight stages did about the
same work here as in the slower machine's run of ``c0cbeab`` (synthesis,
floorplan, placement and final of both levels; only synthesis did exactly
the same, since the lane placed 26,538 cells here against 24,804 there and
the tile 65,980 against 58,121, so the other ratios understate the machine's
difference). They took 1,271 s here against 3,004 s there, 2.36 times as
long; per stage the ratio lies between 1.71 (lane floorplan) and 2.91 (tile
placement), 2.15 in the middle, and 2.31 and 2.57 for the two synthesis
stages. The machine's speed moves between runs (this run's tile placement
took 409 s, the second release run's 489 s and the first's 750 s for the
same work), so the ratio is taken within this run. Scaled by 2.36, this run
would take about 4 h 49 min there; by the median 2.15, 4 h 24 min; by the
synthesis stages' 2.31 to 2.57, 4 h 43 min to 5 h 15 min; by the largest
stage ratio, 2.91, 5 h 57 min. The run does not show beyond doubt that a
clean ``make signoff`` fits in five hours on the slower machines: the
summed ratio puts it 11 minutes inside, the synthesis and placement ratios
put it up to an hour outside, and every ratio puts it inside the six hours
that a release run may take here.

Open
----

- Five hours on the slower machines is not shown beyond doubt: about 4 h
  24 min to 5 h 57 min scaled, 4 h 49 min on the summed ratio of the
  same-work stages (above). A cut of about 20 minutes here would bring even
  the largest ratio inside; the hand-off that waits for all of the checks
  (4.4 minutes past the tile's sign-off run) and the lane's path to its
  views, on which the tile's placement waited 12.5 minutes, are the nearest.
- Tile setup +10.3 ps against the aim of +15 ps: at global route the worst
  setup path is a transmit port path (``ltx_valid2`` to
  ``u_tx_relay2.skid_payload[29]``, +3.6 ps estimated, hold buffers on it),
  and after routing the decoder's syndrome inputs read -2.8 ps, which the
  swaps took to +10.3 ps. Hold +6.1 ps meets its aim.
- The tree stage's 20 ps hold margin costs area: 10,212 hold buffers there
  and 901 at global route, against 5,785 and 3,082 in the second release
  run, and 8,841.5 um2 of cells against 8,540.6 um2. Its hold repair ends
  with ``RSZ-0064`` and leaves some endpoints short, which global route's
  repair mends.
- The hand-off waits for all of ``scripts-signoff``, though it takes only
  the chain order that the scan check writes; it ends the run 4.4 minutes
  after the tile's sign-off run. (Note added with the run record Release
  1.1, fourth release run: no item of the hand-off reads the chain order,
  so it had no reason to wait, and it now starts with the checks.)
