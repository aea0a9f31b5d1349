Lane to GDS and its whole sign-off run
======================================

The lane was built from a clean cache through every stage (``make
pcs_lane-views``, four threads, eight for the detailed route and the ECO) at
commit ``6f84e72``, and ``signoff run signoff/pcs_lane.toml`` was then run
whole on the result.

.. image:: img/pcs_lane_final.png
   :width: 40%

Clock tree and global route
---------------------------

The tree now uses BUFx12 SLVT buffers and the flow reads a constraint file
with scan left free after the tree, so one hold repair covers both modes. At
global route::

  slow corner: core_clk insertion 191.7 to 242.3 ps, skew 50.6 ps (limits 250 and 80): within
  slow corner: rx_clk insertion 202.8 to 248.0 ps, skew 45.2 ps (limits 350 and 80): within
  slow corner: tx_clk insertion 197.7 to 242.1 ps, skew 44.4 ps (limits 350 and 80): within
  global route overflow: 0

M2 and M3 were derated to 0.45 and 0.35 at global route, which moved wire
onto M4 and M5 (12.6 and 14.0% used, against 7.2 and 8.0% before).

Detailed route
--------------

The detailed route converged in six iterations and 1,410 s (3,557, 500, 391,
6, 1 and 0 violations), where the trial of the previous layout had 3,472
violations left in its second iteration.

ECO
---

The first whole sign-off run of the routed lane failed parasitics, slack,
power and IR. The scan stitch had named its port buffers ``scan_in[N]_buffer``
with an unescaped inner index, which the extractor's names don't match, so
eight nets had no parasitics, the scan inputs' hold paths looked 30 ps short,
and power could not map the SPEF. The new ``eco`` stage renames them, extracts,
and repairs hold in shift and then in functional mode:

::

  [INFO FLW-0952] shift before: setup 637.2 ps, hold -13.4 ps
  [INFO FLW-0950] shift ECO added 27 cells.
  [INFO FLW-0952] func before: setup 38.5 ps, hold -0.8 ps
  [INFO FLW-0950] func ECO added 2 cells.

An incremental route around the 29 new cells left 94 M1 and M2 spacing
markers that two more iterations did not clear, so the stage routes the whole
lane again from new guides (0 violations, 1,379 s for the stage).

Sign-off
--------

==========================  ====================  ====================
figure                      first run, as routed  after the ECO
==========================  ====================  ====================
setup, func SS              +38.6 ps              +40.2 ps
hold, worst of all          -43.8 ps (shift SS)   +2.2 ps (shift FF)
parasitics                  8 nets missing        complete
power                       not run               12.17 mW
IR drop                     not run               0.27% (1.9 mV)
gate-level simulation       0 of 24               24 of 24
verdict                     FAIL                  FAIL on record only
==========================  ====================  ====================

The gate-level runs failed for a reason outside the lane: from a random
power-up state the top's relays could show ``ltx_ready`` before the core reset
reached them, and the link layer counted that dword. The bench and two
assertions of the packet buffer were corrected (commit ``b8ad025``), and the
lane's logic did not change.

Other figures of the run after the ECO: die 69.9 x 99.4 um, 24,804 placed
cells, 60.0% utilization with taps, 120,123 um of wire, clock skew 49.4 ps,
port skew 17.7 ps, clock slew 17.5 ps, DRC clean on 36 of 70 windows (13,850
markers in rules that stock blocks break too are not judged by the tool), no
antenna rules in the kit, LVS by tracing only (the kit has no deck). The
record check failed only because ``runs/signoff.csv`` still held the first
run's figures. ``signoff run signoff/pcs_lane.toml --record`` on the same
layout then wrote that file (it is the tool's output, committed as written)
and ended::

  PASS  slack        39 of 39 items passed, 93 s
  PASS  gatesim      24 of 24 items passed, 488 s
  PASS  drc          3 of 3 items passed, 502 s
  PASS  power        5 of 5 items passed, 510 s
  PASS  mutants      2 of 2 items passed, 544 s
  PASS  ir           2 of 2 items passed, 555 s
  SIGNOFF PASS pcs_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Project checks
--------------

The project's own checks ran on the same final results (``make
scripts-scan-shift-lane scripts-gray-buses-lane scripts-slvt-share-lane
scripts-utilization-lane``, scripts of commit ``1b23b79``), and all passed::

  chain  domain    flops lockups buffers parity  result
      0  core_clk   1387       1     111    inv  shifts
      1  core_clk   1386       0     127   true  shifts
      2  rx_clk     1436       1     157   true  shifts
      3  tx_clk      355       1      14    inv  shifts
  0     rx_elastic_buffer write_gray        4      147.1        6.3  ok
  0     rx_elastic_buffer read_gray         4      114.9       14.8  ok
  0     tx_elastic_buffer write_gray        3      107.3       10.2  ok
  0     tx_elastic_buffer read_gray         3      153.3       20.3  ok
  SLVT          4747   19.1%
  utilization, 6_final.odb                   59.6%
  nets above M6                              0                  0            ok

Not covered here: flat timing with the tile and the clock skew across the nine
blocks, which need the routed tile.
