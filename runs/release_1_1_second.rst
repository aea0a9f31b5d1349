Release 1.1, second release run
===============================

This record is the second ``make signoff HANDOFF_RUN=release-1.1`` from a
clean clone, of commit ``b691789``, with ``build/`` a link to an empty folder,
run under ``/usr/bin/time -v`` on one machine of this kind (15 cores, 47 GB),
beside the folder that the locked limits come from, so ``lock`` ran at both
levels. It started at 16:51:14 UTC on 2026-12-22. Beside it ran one
single-threaded timing report on the tile's routed database (about two
minutes, at 19:01, under ``nice``), whose paths are quoted below; nothing
else.

The changes since the first release run
---------------------------------------

``b691789`` changed three things against ``29d703c``, the commit of the first
release run (run record Release 1.1):

- The ECO stage, on a level that misses as routed, first repairs hold by
  threshold-voltage swaps alone (``flow/scripts/eco_swap.tcl``): each cell on
  the data part of a path under the hold margin, from the endpoint back to the
  launching register or hardened block, may go to its twin one step slower
  (SLVT to LVT, LVT to RVT). An ASAP7 cell and its twins have the same LEF
  view (the LEF files differ only in the threshold-voltage layer of each
  cell's obstruction, read for all 212 cells), so no cell moves, no wire is
  touched, and the extracted parasitics stand. A swap is kept when the
  endpoint gains, when the mode's worst setup stays at or above the lower of
  its value and the 10 ps setup margin, and when the other mode's setup at
  that cell, written by the other mode's measuring session, stays at or above
  the same bound after the delay that the swap added. Both modes are then
  measured again on the same parasitics; only if one still misses does the
  buffer repair and its full detailed route follow, from the unswapped
  database.
- The tile's global-route hold repair ran in rounds of 50 passes meant to stop
  once a round gained nothing, on the reading of the first release run that
  the repair had added a buffer a pass on one endpoint for about 2,700 passes.
  That reading was wrong (next section), and the rounds did nothing.
- ``make signoff`` runs the project's checks and the hand-off beside the
  tile's sign-off run (``-j 10``), since they read only the flow's results.

The swaps on the routed lane
----------------------------

Before the run, the committed lane flow built the lane from an empty folder
on this machine (a development build, the same stages as the release run).
As routed it read shift hold +0.6 ps and func hold +0.2 ps, so its ECO stage
had nothing to do. The swap sessions were run on its routed database by hand,
with the hold margin raised from 5 to 12 ps to give them work::

  shift before: setup 644.7 ps, hold 0.6 ps
  Threshold-voltage swaps, round 1: 8 endpoints under the margin, 7 swaps kept.
  shift after: setup 644.7 ps, hold 8.4 ps
  func before: setup 44.8 ps, hold 3.2 ps
  Threshold-voltage swaps, round 1: 2 endpoints under the margin, 1 swaps kept.
  func after: setup 44.8 ps, hold 3.8 ps

and two fresh sessions on the swapped database and the same parasitics read
the same four figures. A BUFx2 from LVT to RVT gained 2.4 to 7.8 ps of hold at
FF and cost 10 to 17 ps of setup at SS; a scan flop, 7.7 to 7.9 ps for 29 to
30 ps. The shift swaps took 10 ps of func setup (54.8 to 44.8 ps), inside the
bound of the 10 ps margin. The lane's release run never reaches the swaps,
since it meets as routed.

The lane
--------

The lane repeated lane B of the development run and the first release run::

  eco: as routed, [INFO FLW-0952] shift before: setup 644.7 ps, hold 0.6 ps
  eco: as routed, [INFO FLW-0952] func before: setup 54.8 ps, hold 0.2 ps
  eco: as routed, timing met
  eco: 0 cells added or resized

Its run under the release bars (``-j 6``, beside the tile's tree and global
route) ended::

  SIGNOFF PASS pcs_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with ``record`` 20 of 20 and the first release run's figures: setup +54.9 ps,
hold +0.3 ps, power 12.22 mW, cell area 4,053.5 um2.

The tile's global route
-----------------------

Global route took 3,050 s (3,400 s in the first release run)::

  pin access and global route                        332 s
  design-rule repair (1,248 slew misses, 1,948 buffers)  690 s
  incremental route after it                          44 s
  setup repair, 25 ps margin (325 endpoints)          76 s
  hold repair, 15 ps margin                        1,690 s
  incremental route after it                          71 s
  second design-rule repair and its route             41 s

The hold repair began with 4,732 endpoints under the margin (9,186 path ends
counted over the clock groups, summed shortfall 28,982 ps) and ended on its
budget (``RSZ-0060``, 3,082 buffers) with 2,380 path ends still under it
(shortfall 1,365 ps), the worst at +5.6 ps. Its progress table::

  Iteration | ... | Buffers | ... |   WNS   | Endpoint
          0 |     |       0 |     | -14.589 | u_rs_decoder.request_syndrome[189]$_SDFFE_PN0P_/D
        100 |     |     254 |     |  -1.400 | ...
        330 |     |     667 |     |   5.619 | u_rs_decoder.request_syndrome[101]$_SDFFE_PN0P_/SI
       2000 |     |   1,645 |     |   5.619 | u_rs_decoder.request_syndrome[101]$_SDFFE_PN0P_/SI
      final |     |   3,082 |     |   5.619 | u_rs_decoder.request_syndrome[101]$_SDFFE_PN0P_/SI

The first round of 50 passes did not return in 28 minutes: a row of this
table is one endpoint of the repair's first pass, which takes its failing
endpoints worst first, not one pass. The worst slack climbs while the worst
endpoints are repaired (rows 0 to 330), then stays on the one that setup
holds while the repair goes on down the list, a buffer an endpoint, and
``-max_passes`` bounds only the passes after the first. So the first release
run did not spend its last 2,700 rows on one endpoint: it repaired about
2,700 others, each between +5.6 and +15 ps, and ran out of budget with about
1,700 endpoints left; the same holds for this run. The records Tile clock
trees and Tile closure read earlier tables of this repair the same way ("a
buffer a pass"); they were not run again. The round logic is taken out of
the committed flow after this run (one call, as before, with the count under
the margin written before and after it).

The tile's routed ECO
---------------------

Detailed routing took 1,202 s. As routed the tile read what the first release
run read, and the swaps went first::

  eco: as routed, [INFO FLW-0952] shift before: setup 672.7 ps, hold -4.2 ps
  eco: as routed, [INFO FLW-0952] func before: setup 7.7 ps, hold -7.6 ps
  eco: [INFO FLW-0973] shift ECO swapped 23 cells.
  eco: [INFO FLW-0973] func ECO swapped 2 cells.
  eco: after the swaps, [INFO FLW-0952] shift before: setup 672.7 ps, hold 3.9 ps
  eco: after the swaps, [INFO FLW-0952] func before: setup 7.7 ps, hold -7.4 ps
  eco: after the swaps, timing missed

In shift mode 23 swaps (18 scan flops of the decoder, the receive release
registers and bank 0's address registers, four buffers and an AO221) took every
endpoint from -4.2 ps to +3.9 ps or more, with no setup lost below the bound.
Func mode kept two misses that no swap reaches: the tile's scan inputs of the
lanes' receive and transmit chains, on the lanes' own clocks::

  Startpoint: scan_in[11] (input port clocked by tx_clk2)
  Endpoint: u_lane2 (rising edge-triggered flip-flop clocked by tx_clk2)
     0.0    0.0 v input external delay
    11.7   11.7 v scan_in[11] (in)
    23.2   34.9 v hold10815/Y (BUFx2_ASAP7_75t_R)
    16.7   55.4 v wire5201/Y (BUFx6f_ASAP7_75t_R)
    22.6   84.3 v hold10816/Y (BUFx2_ASAP7_75t_R)
     8.1   92.4 v u_lane2/scan_in[3] (pcs_lane)
    12.8   12.8 ^ u_lane2/tx_clk (pcs_lane)
    10.0   22.8   clock uncertainty
    74.1   96.9   library hold time
    -4.5   slack (VIOLATED)

and ``u_lane3/scan_in[2]`` (``rx_clk3``) at -7.4 ps. The lane's view asks
74 ps of hold at these pins (its own clock tree, which the tile's port
budget does not see), and the path is two hold buffers and a repeater, all
RVT after the swap of ``wire5201``: only a cell more mends it. So the buffer
repair ran from the unswapped database, as in the first release run, with
the same outcome::

  eco: 81 cells added or resized
  eco: re-extracted, [INFO FLW-0952] shift before: setup 674.1 ps, hold 4.6 ps
  eco: re-extracted, [INFO FLW-0952] func before: setup 4.2 ps, hold 4.6 ps

The swap sessions and their two measurements took 160 s of the ECO stage
(1,671 s; its detailed route 1,166 s).

Sign-off
--------

The tile's run under the release bars (``-j 10``, 19:17:51 to 19:42:56, of
which ``drc`` 1,498 s) ended::

  SIGNOFF PASS pcs_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with ``record`` 20 of 20 and ``lock`` passing, and with the first release
run's figures to the digit: setup +4.1 ps, hold +5.3 ps, cell area
8,540.6 um2, wire length 554,320 um, power 167.1 mW. The swaps were thrown
away and the buffer repair repeated the first release run's, so the final
tile is that run's tile: its layout picture, drawn again from this run's
final database, is byte for byte ``img/pcs_tile_1_1.png``. Beside the tile's
run, ``scripts-signoff`` passed 11 of 11 (19:17:51 to 19:36:00) and
``scripts-faults`` 15 of 15 failed as planted (to 19:50:50); then ``make
handoff`` made 40 of 40 items. The summary::

  sign-off summary, 2026-12-22 20:00 UTC, commit b691789: signed off

Time
----

The run ended with exit 0 after 3 h 9 min 2 s of wall time (``make``'s own
count 11,343 s); the largest resident set of one process was 23.9 GB.
Stage seconds, beside the first release run and the slower machine's clean
run of ``c0cbeab``:

============  ====  ==========  ============  =====  ==========  ============
stage         lane  lane, 1st   lane, slower  tile   tile, 1st   tile, slower
============  ====  ==========  ============  =====  ==========  ============
synthesis     61    73          118           74     77          185
floorplan     77    112         118           208    253         395
placement     156   210         300           489    750         1,190
tree          191   215         177           561    615         1,062
abstract      50    52                        n/a    n/a
global route  604   835         564           3,050  3,400       2,706
route         701   1,007       2,001         1,202  1,612       4,823
ECO           86    99          2,320         1,671  1,736       5,108
final         78    87          165           237    233         533
views         66    77                        n/a    n/a
============  ====  ==========  ============  =====  ==========  ============

Critical path: the lane to its views (16:51:14 to 17:25:43; the tile's
placement was done at 17:13:00 and waited 13 minutes), the tile's tree
(17:35:08), global route (18:25:58), route (18:46:03), ECO (19:13:54), final
(19:17:51), then the project's checks and the hand-off (summary at 20:00),
which now outlast the tile's sign-off run beside them (25 minutes against
42).

Both levels did the same work as in the first release run, to the same
results, yet all stages but one took 4 to 35% less time here (tile
placement 489 against 750 s, tile route 1,202 against 1,612 s; the tile's
final 2% more), so the machine's speed moves between runs by that much. Against the slower machine, the stages that
did the same work as in ``c0cbeab`` (synthesis, floorplan, placement and
final of both levels) took 1.5 to 2.5 times as long there, 2.0 in the middle.
Scaled by 2.0 this run would take about 6 h 18 min there; by the 1.6 of the
first release run's record, 5 h 2 min. The run does not show that a clean
``make signoff`` fits in five hours on the slower machines.

Open
----

- Five hours on the slower machines is not shown: about 5.0 to 6.3 hours
  scaled (above).
- The tile is still routed in detail twice, after three attempts at the hold
  residue (the development run's margins, the first release run's setup
  margin and budget, this run's swaps). Best figures: as routed, shift hold
  -4.2 ps and func hold -7.6 ps; after the swaps, shift +3.9 ps and func
  -7.4 ps. Cause of what remains: the lanes' receive and transmit scan inputs,
  driven from the tile's ports, meet a hold requirement of about 74 ps in the
  lane's view through hold buffers that are already RVT. Not tried: a margin
  of their own for those 16 port paths at global route, or hold delay inside
  the lane behind those pins. The second detailed route cost 1,166 s here.
- The tile's global route takes 3,050 s, of which hold repair 1,690 s: about
  2,700 of its endpoints lie between +5.6 and +15 ps, under the 15 ps margin
  that the transmit ports and the lanes' outputs need, and get a buffer each,
  about 0.5 s apiece. A lower margin where routing moves hold little, with the
  swaps to mend small misses without a second route, was not tried.
- After the tile's final database, ``scripts-signoff`` and ``scripts-faults``
  run one after the other beside the tile's sign-off run and outlast it by
  17 minutes.
- Tile setup +4.1 ps against the aim of +15 ps; hold +5.3 ps meets its aim.
- ``runs/signoff.csv`` keeps the development run's tile rows; this run's
  ``record`` passed 20 of 20 against them, and no recording run was made.
- Release 1.0 stays the signed-off release.

.. image:: img/pcs_tile_1_1.png
   :alt: the final tile of release 1.1's runs

The final tile (``flow/scripts/layout_picture.tcl`` on this run's final
database, the same picture as the first release run's).
