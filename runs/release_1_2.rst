Release 1.2
===========

Release 1.2 is release 1.1's tile with the ``LOCK_LOST`` register, added as
a functional ECO on its routed database (run record Release 1.2, functional
ECO). ``make signoff HANDOFF_RUN=release-1.2`` rebuilds both levels of
release 1.1 from the frozen files, applies the ECO, and signs off the lane,
the frozen tile and the ECO tile (``signoff/pcs_tile_lock_lost.toml``)
under the release bars, with the project's checks on the lane, the frozen
tile and the ECO tile, their planted faults and the hand-off of the ECO
tile.

Two release runs are recorded here. The first, of ``6eb60f8``, had not
ended the ECO's detailed route when it was written up. The second, of
``27f5a53``, ended in 3 h 35 min with ``SIGNOFF PASS`` for the lane and the
frozen tile and ``SIGNOFF FAIL`` for the ECO tile, on three items answered
since; the ECO tile with those answers, of ``4c78e18``, passed its
sign-off on that run's build (run record Release 1.2, functional ECO,
section The ECO tile with the slew repair). Release 1.2 is not released
until one clean ``make signoff`` of its commit passes.

The first release run
---------------------

``make signoff HANDOFF_RUN=release-1.2`` ran from a clean clone of
``6eb60f8``, with ``build/`` a link to an empty folder, under
``/usr/bin/time -v``, on a machine of this kind with 15 cores of an Intel
Xeon at 2.00 GHz and 47 GB, beside the folder that the locked limits come
from. It started at 09:01:32 UTC on 2026-12-23. The landing check of the
same commit (``.ci/run`` in another clean clone, with an empty ``HOME``)
ran beside it from 09:02 to 09:37 and passed 12 of 12 steps in 35 min
25 s, of which the ECO's three steps took 93 s (``eco_source``,
``eco_function`` with ``lock``, ``design`` and ``bench``, and
``eco_register_bench``)::

  PASS  bench        33 of 33 items passed, 79 s
  SIGNOFF PARTIAL pcs_tile_lock_lost (not signed off): 3 passed; not run: coverage, mutants, ...

The run had not ended when this record was written, 5 h 14 min after its
start. What it had done by then:

- The patched copy and its synthesis (``eco_synth``) ended at 09:18,
  beside the tile's placement.
- The lane was routed once with nothing to repair, and its run under the
  release bars (``-j 6``, 10:13 to 10:35) ended with ``record`` 20 of 20,
  so every recorded figure came back as release 1.1 gave it::

    SIGNOFF PASS pcs_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

- The tile's placement ended at 09:45 and waited 28 minutes for the lane's
  views. The tile was routed once, and its ECO swapped the same five cells
  as in release 1.1's third and fourth release runs::

    eco: as routed, [INFO FLW-0952] func before: setup -2.8 ps, hold 5.3 ps
    eco: [INFO FLW-0973] func ECO swapped 5 cells.
    eco: after the swaps, [INFO FLW-0952] func before: setup 10.3 ps, hold 5.3 ps

- The frozen tile's final database was written at 12:19:37, 3 h 18 min
  after the start. Its run under the release bars (``-j 8``, 12:19 to
  13:57, of which ``drc`` 5,884 s) ended with ``record`` 20 of 20 and
  release 1.1's figures (setup +10.3 ps, hold +6.1 ps, cell area
  8,841.5 um2, power 167.4 mW)::

    SIGNOFF PASS pcs_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

- The ECO started at 12:19:37 and was in its third detailed-route attempt
  (run record Release 1.2, functional ECO).

So the ECO tile's sign-off run, the project's checks on the ECO tile, the
planted faults and the hand-off had not started. At 14:15 the third attempt
of the ECO's detailed route was in its first optimization pass, at 5,557
violations after 7,170 at the end of its first pass. Stage seconds, beside the
fourth release run of release 1.1 on the faster machine:

==============  =======  ===========  =======  ===========
stage           lane     lane, 1.1    tile     tile, 1.1
==============  =======  ===========  =======  ===========
synthesis       95       77           143      77
floorplan       107      101          467      245
placement       299      179          1,160    568
tree            312      199          1,470    654
abstract        31       20           n/a      n/a
global route    1,331    625          1,855    913
route           1,862    745          3,491    1,195
ECO             116      67           508      243
final           93       57           246      114
views           46       22           n/a      n/a
==============  =======  ===========  =======  ===========

The landing check shared the cores with the lane's first stages and its
global route. From its end at 09:37 the stages ran alone, and the tile's
detailed route took 2.9 times as long as on the faster machine, global
route 2.0 times and the tree 2.2 times. Release 1.1's part of the run, to
the final tile, took 3 h 18 min against 1 h 27 min. The ECO's detailed
route, 29 min 44 s in development on the faster machine, had run for 71
minutes over two attempts here, so a clean ``make signoff`` of release 1.2
does not fit in five hours on this machine.

The second release run
----------------------

``make signoff HANDOFF_RUN=release-1.2`` ran from a clean clone of
``27f5a53``, with ``build/`` a link to an empty folder, under
``/usr/bin/time -v``, on a machine of this kind with 15 cores of an AMD
EPYC at 2.45 GHz and 47 GB, beside the folder that the locked limits come
from. It started at 17:29:55 UTC on 2026-12-23 and ended at 21:04:48, in
3 h 34 min 57 s (12,898 s by its summary), with 24.97 GB of peak resident
memory (the ECO's detailed route). The landing check of the same commit
(``.ci/run`` in another clean clone, with an empty ``HOME``) ran beside it
from 17:29 to 17:50 and passed 12 of 12 steps. The summary's verdicts::

  release_pcs_lane           SIGNOFF PASS pcs_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  release_pcs_tile           SIGNOFF PASS pcs_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  release_pcs_tile_lock_lost SIGNOFF FAIL pcs_tile_lock_lost (not signed off): 28 passed; failed: electrical, goals, record; not applicable: antenna, rebuilt, faults (exit 1)

Every project check passed: ``scripts-signoff`` (11 of 11 on the lane and
the frozen tile), ``scripts-faults`` (15 of 15 planted faults failing as
planted), ``eco-scripts`` (8 of 8 on the ECO tile) and the hand-off (40 of
40 items, of the ECO tile of that run). The lane's and the frozen tile's
runs ended with ``record`` 20 of 20, release 1.1's figures (tile setup
+10.3 ps, hold +6.1 ps, 8,841.5 um2 of cells, 167.37 mW). What ran when:

==============================  ===============  ========================================
part                            UTC              note
==============================  ===============  ========================================
lane to its abstract            17:29 to 17:39
lane to its views               17:39 to 18:04   beside the tile's placement and the
                                                 patched copy's synthesis (17:39 to 17:40)
tile placement                  17:39 to 17:52   then waited for the lane's views
lane sign-off, ``-j 6``         18:04 to 18:16   beside the tile's tree and global route
tile tree and global route      18:04 to 18:36
tile route to its final         18:36 to 19:05   routed once, five swaps as in release 1.1
frozen tile sign-off, ``-j 8``  19:05 to 19:53   ``drc`` 2,905 s
ECO                             19:05 to 20:12   two route attempts (run record Release
                                                 1.2, functional ECO)
ECO tile sign-off, ``-j 6``     20:12 to 21:04   ``drc`` 3,151 s, ``mutants`` 2,727 s
project checks, hand-off        20:12 to 20:40   beside the ECO tile's sign-off
==============================  ===============  ========================================

Stage seconds, from the summary:

==============  =======  =======  ===================
stage           lane     tile     ECO tile
==============  =======  =======  ===================
synthesis       74       81       81 (patched copy)
floorplan       89       209      n/a
placement       188      519      n/a
tree            180      740      n/a
abstract        19       n/a      n/a
global route    531      1,190    n/a
route           826      1,379    n/a
ECO             63       240      n/a
final           56       120      168
views           25       n/a      n/a
edit            n/a      n/a      3,468 (with route)
check           n/a      n/a      362
==============  =======  =======  ===================

So on this machine a clean ``make signoff`` of release 1.2 runs in about
3 h 35 min, inside five hours, but the ECO tile failed its sign-off on
three items, each answered since (run record Release 1.2, functional ECO,
section The ECO in the second release run): the slew of two new nets, the
``nets_rerouted`` bound, whose derivation had left out the swept cells'
nets, and the missing record row.

Coverage and mutants of the ECO configuration
----------------------------------------------

``signoff run signoff/pcs_tile_lock_lost.toml --only coverage,mutants -j 2``
ran in the landing check's clone of ``6eb60f8`` (``--out`` a folder of its
own), beside the release run::

  PASS  coverage     3 of 3 items passed, 349 s

No point of ``cfg_regs`` or ``lane_stats`` is left uncovered. The
uncovered list names only two ``else`` branches of ``tx_elastic_buffer``
(its lines 96 and 107), twice each.
The mutants run ended at about 14:15 with ``PASS  mutants  2 of 2 items
passed, 1862 s``. Of the drawn mutants, 26 of 30 were caught in the draw
of all logic (two more were equivalent) and 18 of 20 in the control draw,
against the bars of 85% and 70%. The six survivors lie in the lanes'
transmit buffer, reset synchronizers and clock muxes, an SRAM's write
enable and the decoder's pipeline enable, none in ``cfg_regs`` or
``lane_stats``.

Hold buffers of release 1.1's tile
----------------------------------

``scripts/hold_buffers.tcl`` reads the tile's final database and the
databases after the tree stage and after global route, and classes each
hold buffer (a buffer that the hold repair named ``hold<N>``) by the start
and end points of the paths through it. A buffer on paths of several
classes goes to the first of (b), (c), (a), (d).

On release 1.1's tile as this release run rebuilt it, the script ran in
19 s and found 13,630 hold buffers, every one a ``BUFx2``, 993.63 um2 in
all (11.2% of the tile's 8,841.5 um2 of cells). The tree stage added
12,729 and global route 901, and none of them is gone from the final
database::

  PASS hold_buffers: 13630 hold buffers, 993.63 um2, 12729 from the tree stage, 901 from global route, 0 later

======================================  =======  ========  ==========  ============  ======
class of path                           buffers  area um2  tree stage  global route  shared
======================================  =======  ========  ==========  ============  ======
(a) scan chain links inside the top     9,893    721.20    9,507       386           2,705
(b) the lanes' chain ports              43       3.13      16          27            0
(c) port paths                          1,733    126.34    1,658       75            402
(d) other functional paths              1,961    142.96    1,548       413           0
total                                   13,630   993.63    12,729      901           3,107
======================================  =======  ========  ==========  ============  ======

Within (c), 1,528 buffers sit on paths from the ``ltx_*`` transmit ports,
199 on paths from the ``s_axi_*`` register port and 6 on paths from the
``scan_in`` ports. Within (d), 1,459 sit on paths into SRAM inputs, 428 on
register-to-register paths in the top and 74 on paths from the lanes'
functional outputs. The shared column counts buffers that also sit on paths
of a later class: 2,705 on scan links that also carry functional paths into
the SRAMs or between top registers, and 402 on port paths that do too. The
tree stage's database holds 12,729 cells named ``hold<N>``, while its hold
repair's own line, which earlier records quoted, reads
``[INFO RSZ-0032] Inserted 10212 hold buffers.`` The cause of the
difference was not looked into.
The script fails on a missing database and on a split without both
stage databases, as seen in the development clone::

  FAIL hold_buffers: /tmp/none.odb is missing
  FAIL hold_buffers: the stage split needs both --cts and --grt

The class (a) buffers are the first place to recover area. Scan links
inside the top need hold only in shift mode, where a lockup latch or a
chain order that follows the tree's arrival would do the work of most of
them. Nothing in release 1.1's flow changes for it.
