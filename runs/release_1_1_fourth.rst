Release 1.1, fourth release run
===============================

This record has two parts: the development runs that checked this
release's changes against the third release run (run record Release 1.1,
third release run), and the fourth ``make signoff HANDOFF_RUN=release-1.1``
from a clean clone of the commit that carries them.

The changes since the third release run
---------------------------------------

None of them changes a layout: each runs work of the third release run side
by side, with more threads where the result does not follow the thread
count, or leaves out work whose output nothing reads. Against ``cb0a60b``:

- The lane's three timing views, after its tree and after routing, are
  written in three sessions side by side, still one corner a session.
- The two modes' tree reports of the tree stage run side by side, each into
  a file of its own, joined in the old order into ``cts.rpt``.
- The ECO's measuring sessions, which repair nothing
  (``PCS_ECO_BUFFER_PERCENT=0``), run both modes side by side on the same
  database, each with half the route threads: the measurement of the routed
  database, the check after the threshold-voltage swaps and the check after
  a second route. Before, the func mode's session read the shift mode's
  output database, which is the same placement.
- Global route runs with 8 threads at the lane and 10 at the tile, in place
  of 4; its pin access is most of its multi-threaded work.
- The stock final report leaves out its drop analysis (``PWR_NETS_VOLTAGES``
  and ``GND_NETS_VOLTAGES`` empty in the final section of both levels'
  configs). It fed the grid over every top strap, the sign-off's ``ir`` check
  replaces it with the bump sources, and no file of the project read its
  report.
- ``make signoff`` starts the hand-off together with the project's checks
  and their planted faults, beside the tile's sign-off run. The third run's
  script and record said that the hand-off takes the chain order that the
  scan check writes; no item of the hand-off reads that file, so it had
  waited for the checks for no reason.
- The tile's sign-off run under the release bars gets ``-j 12`` in place of
  ``-j 10``.

The development runs
--------------------

A clone of ``main`` with these changes ran with a build folder that held a
copy of the third release run's two levels. Every stage's fingerprint names
the clone's path, so each stage that ran did its work again.

The lane ran its tree stage, abstract, global route, ECO, final stage and
views; its detailed route was left as copied. Every database that it wrote
came out byte for byte the same as the third release run's (``cts.odb``,
``grt.odb``, ``eco.odb``, ``6_final.odb``), and so did its abstract LEF,
its nine timing views, its tree report, its global-route report and the ECO's
slack files; ``6_final.spef`` differs only in its date line, and
``6_final.gds`` only in the time stamps of its structures (864 bytes, same
size). Stage seconds, the third release run's in brackets: tree 165 (177),
abstract 15 (47), global route 473 (555), ECO 59 (93), final 54 (80),
views 20 (55).

The tile ran its global route at 10 threads, then its ECO and final stage
on the third run's routed database. Global route took 885 s (1,106 s), its
log the same line for line but for the thread count and run times::

  pin access and global route                          166 s (339 s)
  design-rule repair (598 slew misses, 896 buffers)    195 s (248 s)
  setup repair                                          66 s (60 s)
  hold repair (1,037 path ends to none, 901 buffers)   313 s (276 s)

Its ``grt.odb`` is not byte for byte the third run's, but neither was that
of run D (run record Release 1.1, third release run), which had the same
threads and routed to the same ``route.odb`` as the release run. The DEF
written from each of the three databases is the same byte for byte, and so
are their route guides (``write_guides``). A detailed route of this
``grt.odb`` in a third clone, with the committed 14 threads, took 1,310 s
and wrote the third run's ``route.odb`` byte for byte, with the same
router report.

The tile's ECO took 219 s (301 s) and its final stage 111 s (239 s). Its
``eco.odb``, ``6_final.odb`` and ``6_final.v``, the ECO's slack and swap
files, and the body of ``6_final.spef`` are the third run's, byte for byte::

  eco: as routed, [INFO FLW-0952] func before: setup -2.8 ps, hold 5.3 ps
  eco: [INFO FLW-0973] func ECO swapped 5 cells.
  eco: after the swaps, [INFO FLW-0952] func before: setup 10.3 ps, hold 5.3 ps
  eco: 5 cells swapped to another threshold voltage, none added or moved

The tile's sign-off run, alone on the machine at ``-j 14`` on the third
release run's build (``--out`` a folder of its own), took 19 min 8 s, with
12.55 cores busy on average (``/usr/bin/time``: 1,255% of a core) and
13.4 GB at most; in the third release run, at ``-j 10`` beside the
project's checks, their planted faults and then the hand-off, it took
26 min 18 s. So the end of the run is bound by the cores: beside ``-j 12``, which
should keep about 11 busy, the project's checks (one session at a time),
their planted faults (one) and the hand-off (two) take the rest.

The four flow constraints' calls of ``at_mean_arrival`` take 252 of the
lane's 266 s of constraint reads at global route (72, 53, 44 and 83 s in a
probe session on the third run's tree database). That helper is the
sign-off tool's, so they stand.

The release run
---------------

``make signoff HANDOFF_RUN=release-1.1`` ran from a clean clone of
``53af02b``, with ``build/`` a link to an empty folder, under
``/usr/bin/time -v`` on one machine of this kind (15 cores, 47 GB), beside
the folder that the locked limits come from, so ``lock`` ran at both levels.
It started at 03:42:51 UTC on 2026-12-23, with nothing else running beside
it but ``vmstat`` every 30 s.

Every database of both levels came out byte for byte the third release
run's (the lane's ``grt.odb``, ``route.odb`` and ``6_final.odb``, the
tile's ``route.odb``, ``eco.odb``, ``6_final.odb`` and ``6_final.v``). The
lane was routed once with nothing to repair, and its run under the release
bars (``-j 6``, 04:17:47 to 04:29:07) ended::

  SIGNOFF PASS pcs_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with ``record`` 20 of 20. The tile was routed once, and its ECO swapped the
same five cells::

  eco: as routed, [INFO FLW-0952] shift before: setup 664.6 ps, hold 5.3 ps
  eco: as routed, [INFO FLW-0952] func before: setup -2.8 ps, hold 5.3 ps
  eco: [INFO FLW-0973] func ECO swapped 5 cells.
  eco: after the swaps, [INFO FLW-0952] func before: setup 10.3 ps, hold 5.3 ps
  eco: 5 cells swapped to another threshold voltage, none added or moved
  eco: 0 cells added or resized

The tile's run under the release bars (``-j 12``, 05:09:54 to 05:34:15, of
which ``drc`` 1,461 s) ended::

  SIGNOFF PASS pcs_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with ``record`` 20 of 20 and ``lock`` passing, and the third run's figures:
setup +10.3 ps (func, SS), hold +6.1 ps (FF), cell area 8,841.5 um2,
65,980 placed cells, wire length 559,619 um, power 167.4 mW, IR drop 1.55%,
core_clk port skew 25.5 ps. Since the final database is the third run's,
so is its layout picture (``img/pcs_tile_1_1_third.png``).

Beside it, ``scripts-signoff`` passed 11 of 11 (05:09:54 to 05:23:16),
``scripts-faults`` 15 of 15 failed as planted (to 05:27:39), and ``make
handoff`` made 40 of 40 items (to 05:22:58). The summary::

  sign-off summary, 2026-12-23 05:34 UTC, commit 53af02b: signed off

Time
----

The run ended with exit 0 after 1 h 51 min 29 s of wall time (``make``'s
own count 6,690 s); the largest resident set of one process was 23.7 GB
(the tile's detailed route). Stage seconds, beside the third release run
and the slower machine's clean run of ``c0cbeab``:

============  ====  ==========  ============  =====  ==========  ============
stage         lane  lane, 3rd   lane, slower  tile   tile, 3rd   tile, slower
============  ====  ==========  ============  =====  ==========  ============
synthesis     77    51          118           77     72          185
floorplan     101   69          118           245    205         395
placement     179   146         300           568    409         1,190
tree          199   177         177           654    723         1,062
abstract      20    47                        n/a    n/a
global route  625   555         564           913    1,106       2,706
route         745   653         2,001         1,195  1,213       4,823
ECO           67    93          2,320         243    301         5,108
final         57    80          165           114    239         533
views         22    55                        n/a    n/a
============  ====  ==========  ============  =====  ==========  ============

The machine ran slower in this run than in the third on the same work:
every stage here did the third run's work to the byte, yet the first six
stages took 1,247 s against 952 s (lane synthesis 77 s against 51 s, 1.51
times; tile placement 568 s against 409 s), while the tile's detailed
route took 1,195 s against 1,213 s. So the cuts show in the segments of
the critical path more than in the total:

=================================  ==================  ==================
segment                            third release run   this run
=================================  ==================  ==================
start to the lane's views          32 min 4 s          34 min 55 s
the tile's tree to its final       59 min 49 s         52 min 7 s
final to the end of the run        30 min 44 s         24 min 27 s
whole run                          2 h 2 min 37 s      1 h 51 min 29 s
=================================  ==================  ==================

The tile's placement was done at 04:07:22 and waited 10.4 minutes for the
lane's views (04:17:46). Cores busy on average (``vmstat``): 33% from the
start to the lane's views, 53% during the tile's tree and the lane's
sign-off run, 22% during the tile's global route, 74% during its detailed
route, 14% during its ECO and final stage, and 91% from the final database
to the end, where the tile's sign-off run set the end (the hand-off, the
checks and their planted faults were done 11.3, 11.0 and 6.6 minutes
before it).

Scaled to the slower machine by the ratio of the same-work stages within
this run (synthesis, floorplan and placement of both levels; the final
stage no longer does the same work, since the drop analysis is left out):
they took 1,247 s here against 2,306 s there, 1.85 times as long, and per
stage between 1.17 (lane floorplan) and 2.40 (tile synthesis), 1.64 in the
middle. This run would then take about 3 h 26 min there; by the median
ratio 3 h 3 min; by the largest stage ratio, 2.40, 4 h 28 min. So every
ratio of this run puts a clean ``make signoff`` inside five hours on the
slower machine, the largest 32 minutes inside.

The estimate carries the machine's own spread. The third run, on a faster
spell of this machine, gave ratios of 1.71 to 2.91; the largest of them,
applied to this run's wall time, would give 5 h 24 min, but that mixes the
speed of one run with the stage times of another, which this run shows to
differ by up to 1.51 times on the same work. Only synthesis does exactly the
same work there as here.

The slowest stage is still the tile's detailed route (1,195 s), then its
global route (913 s) and the lane's detailed route (745 s). The next cut
lies in the cores that the run leaves idle: the tile's global route keeps
about three busy for 15 minutes, while the end of the run is bound by the
cores, so the project's checks, planted faults and hand-off items that read
only the lane (about half of the planted faults and the lane's hand-off
items) could run there, and the lane's detailed route could take more
threads beside the tile's placement (which changes the routed lane, so a
recording run would follow).

Open
----

- Tile setup +10.3 ps against the aim of +15 ps, as in the third run (run
  record Release 1.1, third release run): the decoder's syndrome inputs
  read -2.8 ps as routed, which five swaps took to +10.3 ps.
- The tree stage's 20 ps hold margin costs area (10,212 hold buffers there,
  cell area 8,841.5 um2), and its hold repair ends with ``RSZ-0064``.
- The lane's constraint reads stand at about 250 s at global route, in the
  sign-off tool's ``at_mean_arrival``.
- The five-hour fit on the slower machine is an estimate from this run's
  stage ratios (above), not a run there.
