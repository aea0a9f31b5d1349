Release 1.1
===========

Release 1.1 is one ``make signoff HANDOFF_RUN=release-1.1`` from a clean
clone of the repository at ``29d703c``, with ``build/`` a link to an empty
folder, run under ``/usr/bin/time -v`` on one machine of this kind (15 cores,
47 GB). The clone lay beside the folder that the locked limits come from, so
``lock`` ran at both levels. Nothing else ran on the machine during the run
but the landing check (``.ci/run`` on a second clone of ``29d703c``, about
06:33 to 06:52 UTC, held to eleven of the fifteen cores by ``taskset``,
beside the tile's global route; it ended ``ci: 9 passed, 0 failed``) and two
short probes of the lane's constraints (one core, about two minutes each, at
05:17 and 06:05).

The run started at 05:18:06 UTC. It ended with exit 0 after 3 h 53 min 59 s of
wall time (``make``'s own count: 14,040 s); the largest resident set of one
process was 24.9 GB (the tile's detailed route). Its summary began::

  sign-off summary, 2026-12-22 09:12 UTC, commit 29d703c: signed off

with ``SIGNOFF PASS`` at both levels under ``--release``, every project check
passing (scripts-signoff 11 of 11, scripts-faults 15 of 15 failing as
planted) and ``handoff: 40 of 40 items in build/handoff, commit 29d703c, run
release-1.1``.

The changes since the development run
-------------------------------------

The development run (run record Release 1.1, development run) routed the
tile in detail twice: global route's setup repair ran to a margin of 0 ps,
and the decoder's syndrome inputs, estimated at +0.7 ps or better there,
came out of routing at -19.9 ps; its hold repair ran out of its budget of 3%
of the instances (1,849 buffers) with endpoints under its 15 ps margin, of
which transmit port paths came out at -1.4 ps (func) and -2.6 ps (shift,
after the ECO's own reading). ``29d703c`` gave the tile's global route a
setup margin of 25 ps (``PCS_GRT_SETUP_MARGIN``) and a hold budget of 5%
(``PCS_HOLD_BUFFER_PERCENT``). The lane's flow is that of lane B of the
development run.

The lane
--------

The lane repeated lane B of the development run: as routed it read the same
lines, so its ECO stage only measured it, and it was routed in detail once::

  eco: as routed, [INFO FLW-0952] shift before: setup 644.7 ps, hold 0.6 ps
  eco: as routed, [INFO FLW-0952] func before: setup 54.8 ps, hold 0.2 ps
  eco: as routed, timing met
  eco: 0 cells added or resized

Its run under the release bars (``-j 6``, beside the tile's tree and global
route, 13.5 minutes) ended::

  SIGNOFF PASS pcs_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``record`` passed 20 of 20 against the lane's rows of ``runs/signoff.csv``
(lane B's), and ``lock`` 3 of 3. Its figures: setup +54.9 ps, hold +0.3 ps
(func, FF), power 12.22 mW, cell area 4,053.5 um2, wire length 120,840 um,
22,341 cells without buffers and ties.

The tile
--------

The tile was routed in detail twice again. Global route (3,400 s) read, part
by part (``FLW-0990``)::

  pin access and global route                       339 s
  design-rule repair (1,248 slew misses, 1,948 buffers)  777 s
  incremental route after it                         42 s
  setup repair, 25 ps margin (325 endpoints, 70 resized, 4 buffers; WNS -47.6 to +25.3 ps)  79 s
  hold repair, 15 ps margin (4,732 endpoints, 3,082 buffers, RSZ-0060)  1,929 s
  incremental route after it                         95 s
  second design-rule repair and its route            48 s

The lane's flow constraints took 291 s of the lane's global route
(``Took 291 seconds: source pre_global_route.tcl``); the probes showed that
reading them costs about 100 s with no earlier constraints loaded as well,
since each of the four ``at_mean_arrival`` calls measures every register's
clock arrival. The tile's hold repair reached +5.6 ps by its 330th pass and
then held that worst endpoint (``u_rs_decoder.request_syndrome[101]/SI``) for
about 2,700 more passes until the budget ran out. (Read again in the run
record Release 1.1, second release run: the rows of the repair's table are
endpoints of its first pass, not passes, so those 2,700 rows were other
endpoints getting a buffer each while the worst one stayed.) The hold buffers also took
back the setup margin on the transmit port paths: the global-route report
read setup +0.7 ps at SS (``ltx_valid6`` to ``u_tx_relay6.skid_payload[5]``)
and hold +4.9 ps at FF.

As routed and extracted, the ECO stage read::

  eco: as routed, [INFO FLW-0952] shift before: setup 672.7 ps, hold -4.2 ps
  eco: as routed, [INFO FLW-0952] func before: setup 7.7 ps, hold -7.6 ps
  eco: 81 cells added or resized
  eco: re-extracted, [INFO FLW-0952] shift before: setup 674.1 ps, hold 4.6 ps
  eco: re-extracted, [INFO FLW-0952] func before: setup 4.2 ps, hold 4.6 ps

The setup margin removed the setup miss; the hold misses (``u_lane2/scan_in[3]``
in func mode, a decoder scan hop in shift mode, transmit port paths) took 76
buffers in shift mode and 5 in func mode, and a second detailed route (ECO
stage 1,736 s).

=============================  ======================  ======================
figure                         development run         release run
=============================  ======================  ======================
setup margin at global route   0 ps                    25 ps
hold budget at global route    3% (1,849 buffers)      5% (3,082 buffers)
global route                   2,243 s                 3,400 s
as routed, setup (func)        -19.9 ps                +7.7 ps
as routed, hold                -1.4 ps                 -7.6 ps (func), -4.2 ps (shift)
ECO cells, second route        101, yes                81, yes
setup at sign-off              +14.1 ps                +4.1 ps
hold at sign-off               +2.8 ps                 +5.3 ps
cell area                      8,462 um2               8,541 um2
wire length                    552,046 um              554,320 um
power                          167.1 mW                167.1 mW
=============================  ======================  ======================

The run under the release bars ended::

  SIGNOFF PASS pcs_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with ``record`` 20 of 20 (within 2% of the development run's rows) and
``lock`` passing. The aim of +5 ps of hold is met (+5.3 ps); setup, at
+4.1 ps, falls short of +15 ps: the ECO's second route moved it from +7.7 to
+4.2 ps, and at global route the hold buffers on the transmit port paths
had taken the 25 ps setup margin back to +0.7 ps.

Time
----

Stage seconds of this run, beside the clean run of ``c0cbeab`` on the
slower machine:

============  ========  ============  ========  ============
stage         lane      lane, slower  tile      tile, slower
============  ========  ============  ========  ============
synthesis     73        118           77        185
floorplan     112       118           253       395
placement     210       300           750       1,190
tree          215       177           615       1,062
global route  835       564           3,400     2,706
route         1,007     2,001         1,612     4,823
ECO           99        2,320         1,736     5,108
final         87        165           233       533
============  ========  ============  ========  ============

Critical path: the lane to its views (05:18 to 06:04; the tile's placement
was done at 05:47 and waited 17 minutes), the tile's tree (06:14), global
route (07:11), route (07:38), ECO (08:11), final (08:15), the tile's
sign-off run, the project's checks and the hand-off (summary at 09:12). The
stages that did the same work as in ``c0cbeab`` ran 1.05 to 2.4 times faster
here (synthesis, floorplan, placement, final), so this run does not show that
a clean ``make signoff`` fits in five hours on the slower machine: scaled by
1.6, it would take about 6 h 15 min. The slowest stage, and the next cut, is
the tile's global route, and in it the hold repair's 1,929 s; then the second
detailed route that the hold residue costs, and the lane's constraint reads
(about 400 s on the critical path at its tree and global route).

Open
----

- Five hours on the slower machine is not shown (above).
- The tile is still routed in detail twice; two attempts at the margins
  (development run, this run) left a hold residue; a third (a setup margin
  that hold repair keeps, or transmit port registers on early leaves) was
  not tried.
- Tile setup +4.1 ps against the aim of +15 ps.
- ``runs/signoff.csv`` still holds the development run's tile rows, which
  this run matched within the record's bounds; no recording run was made of
  the release build.


.. image:: img/pcs_tile_1_1.png
   :alt: the final tile of the release 1.1 run

The final tile of this run (``flow/scripts/layout_picture.tcl`` on its final
database).
