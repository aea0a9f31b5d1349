Release 1.0, repeated on a second machine
=========================================

The build folder of Release 1.0 did not carry over to the machine that this
run used, which is of the same kind (15 cores, 47 GB), with ``signoff``
1.6d; the release run did not record its ``signoff`` version. To see that the committed files alone rebuild the
release there, the release's command was run again:
``make signoff HANDOFF_RUN=release-1.0-repeat`` from a clean clone of
``fd26d53``, with ``build/`` a link to an empty folder, under
``/usr/bin/time -v``, started at 09:36 UTC. ``fd26d53`` differs from the
release's ``82ef350`` only in the README, the documents in ``doc/``, the run
records, the layout picture and ``runs/signoff.csv``, which the recording
runs rewrite before the runs under the release bars read it. The landing
check (``.ci/run``) ran beside it for its first 33 minutes, on another clean
clone of the same commit, with an empty HOME, and ended ``ci: 9 passed,
0 failed``.

The run rebuilt both levels to GDS with their ECOs, and the lane's two
sign-off runs passed with the release's figures. The flow ran 22 to 64%
slower than in the release run, so the run had reached only the tile's
recording sign-off run when it was stopped, at about 5 h 55 min: the
tile's verdict lines, the tile's run under the release bars and
``make handoff`` of this run are not in. What it did reach, it reached with
the release's results.

Flow
----

Every stage took longer than in the release run, by 22 to 64% at the same
thread counts (four a stage, eight for routing). This machine's cores report
themselves as a 2.0 GHz Xeon; the release run did not record its machine's
processor. Times, with the release run's in brackets:

=========  ====================  ====================
stage      pcs_lane (release)    pcs_tile (release)
=========  ====================  ====================
synthesis  122 s (89 s)          156 s (100 s)
floorplan  164 s (114 s)         470 s (356 s)
placement  364 s (266 s)         1,293 s (991 s)
tree       152 s (117 s)         1,150 s (815 s)
tree view  82 s (65 s)           n/a
global     611 s (389 s)         2,621 s (2,091 s)
route      2,051 s (1,383 s)     4,770 s (2,912 s)
ECO        2,221 s (1,412 s)     5,820 s (3,083 s)
final      159 s (129 s)         625 s (437 s)
views      115 s (94 s)          n/a
=========  ====================  ====================

The tile's ECO printed the same repair as the release run's (618 cells in
shift and 7 in func, 625 in all)::

  [INFO FLW-0952] shift before: setup 634.3 ps, hold -38.1 ps
  [INFO FLW-0953] shift after: setup 634.3 ps, hold 5.0 ps
  [INFO FLW-0952] func before: setup 13.3 ps, hold -14.5 ps
  [INFO FLW-0953] func after: setup 13.3 ps, hold 5.0 ps
  eco: 625 cells added

and, measured again on its re-extracted routes, the same slacks as the
release run::

  eco: re-extracted, [INFO FLW-0952] shift before: setup 635.1 ps, hold 2.0 ps
  eco: re-extracted, [INFO FLW-0952] func before: setup 3.3 ps, hold 2.0 ps

The tile's final files have the sizes that the release's manifest gives:
GDS 116,172,434 bytes, netlist 6,795,790 and SPEF 86,184,989 (the release's
files are not on this machine, so they were compared by size and not byte
for byte). Both levels' detailed routes, the first and the ECO's, ended at 0
violations.

Sign-off of the lane
--------------------

The verdict lines::

  SIGNOFF PASS pcs_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pcs_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The recording run left every lane row of ``runs/signoff.csv`` as the release
wrote it (setup +40.176 ps, hold +2.231 ps, power 12.1707 mW, wire length
120,123 um, 25,037 cells at synthesis), and the run under the release bars
passed ``record`` 20 of 20 against it. The recording run took 1,330 s.

Sign-off of the tile
--------------------

The tile's recording run started at 14:34 UTC. By 15:28 it had passed 25 of
its checks, each as in the release run, among them ``slack`` (42 of 42),
``electrical`` (13 of 13), ``corners``, ``crossings``, ``equiv``,
``gatesim`` (24 of 24), ``power`` (20 of 20), ``mutants``, ``routing``,
``exceptions``, ``clocks``, ``constrained``, ``sdc``, ``ir``, ``lvs`` and
``rtl``, with ``drc``, ``levels``, ``goals`` and ``record`` still to run; it was stopped there with the run, so it gave no verdict line.

Project checks
--------------

``make signoff`` runs the project's checks only after both levels' sign-off
runs. All eleven passed, with the release's figures. Since the run would not reach them in time, they were run from the development checkout on this
run's databases (``build/pcs_lane`` and ``build/pcs_tile`` linked to the
run's folders), with the files of ``19875ff``, which adds the planted
fault ``faults-clock-tree-lane-pin`` and has the clock-tree check print
every problem that it finds in its verdict, not the first alone:

==========================================  ===========================================
check                                       result
==========================================  ===========================================
scan shift, lane and tile                   every chain shifts in both final netlists
four-state reset simulation                 pass
Gray buses, lane                            worst bit 153.3 ps, widest spread 20.3 ps
                                            (SS), as in the release
SLVT share                                  lane 19.1% (4,747), tile 7.2% (4,200)
utilization, lane                           58.2% at floorplan, 59.6% routed
utilization, tile                           widest channel 8.01 um, 0 of 12 SRAMs
                                            facing away, pins in order
clock tree, core_clk over nine blocks       skew 69.0 ps and insertion 468.4 ps (SS),
                                            62.2 ps and 318.2 ps (FF)
core_clk at the lane pins                   229.8 to 238.4 ps (SS)
rx_clk and tx_clk from the lane pin         188.1 and 187.1 ps, skew 9.6 and 18.9 ps
                                            (SS)
flat timing, func                           setup +3.2 ps (SS), hold +2.7 ps (FF)
flat timing, shift                          setup +339.2 ps (SS), hold +2.7 ps (FF)
planted faults                              14 of 14 failed as planted
==========================================  ===========================================

The checks ran in parts, six and five at a time (``make scripts-signoff`` with
``SCRIPT_CHECKS`` set to each part), and the planted faults in three parts.
The first try of the new fault failed for another reason: its constraints
used a ``get_pins -leaf`` flag that the timer does not have, so they did not
load. Corrected, it failed as planted::

  FAIL clock_tree: slow: core_clk has no arrival at 5594 register clock pins,
  such as u_lane4/lane_enable$_SDFF_PN0_/CLK; core_clk reaches 7 blocks, not
  nine; core_clk has no arrival at the pin of u_lane4; core_clk has no arrival
  at the pin of u_lane5; fast: ...

The buffer that drives ``u_lane5``'s pin, ``trunk_core10``, drives
``u_lane4``'s too, so both lanes lose their rising edges.

What was not run or is open
---------------------------

- The tile's recording sign-off run, its run under the release bars and
  ``make handoff`` did not finish before the run was stopped. Release 1.0's own run record
  stands for them.
- The release's files are not on this machine, so the tile's final files
  were compared with the release's manifest by size only.
- ``lock`` is not applicable in the clone, as in the release run.
- The flow ran 22 to 64% slower here than on the release run's machine; at
  this speed a whole ``make signoff`` takes longer than about six hours.
