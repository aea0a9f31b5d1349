Tile closure
============

The tile was rebuilt from its floorplan with the files of ``5df4dd5`` and
signed off again, to close the four classes of miss that the first pass left
(run record `Tile to GDS and sign-off`_): clock slew and core_clk port skew,
data slew, shift hold at the transmit input ports, and SRAM orientation. The
lane was not rebuilt. Its whole sign-off run with the new locked limits (the
die area joins the goals) ended ``SIGNOFF PASS pcs_lane: 28 passed``.

.. _Tile to GDS and sign-off: tile_full_pass.rst

Stage times at four threads (eight for routing): floorplan 357 s, placement
858 s, clock tree 713 s, global route 1,850 s, detailed route 2,482 s, ECO
2,991 s, final 340 s.

Clock slew and port skew
------------------------

The tree stage's leaf balancing moves a register that arrives more than 20 ps
after the leaves' middle onto a nearer, earlier leaf. With no cap on a leaf's
pins it had piled up to 108 register clock pins onto one BUFx12, whose clock
slew read 130.1 ps at TT against 60 ps, and the registers on it set the
core_clk port skew (50.95 ps against 50 ps). A register now moves only onto a
leaf with fewer than 24 register pins (``PCS_LEAF_PINS``), the size at which a
trial on the routed tile brought every leaf under the limit. The tree report
now prints the largest leaf and the worst clock slew::

  Leaves' middle 419.9 ps: 160 pads on 61 early leaves and 4 early registers, 154 late registers moved, 0 left where every leaf near them is full.
  largest leaf: 24 register clock pins on clkbuf_leaf_247_core_root_clk_regs
  worst clock slew at a register: 77.5 ps at u_lane0/tx_clk

The last line is a placement estimate at the slow corner and counts the lane
macros' clock pins as registers, so its worst pin is a lane's tx_clk input,
which the port drives straight. The clock-tree check (``scripts/clock_tree.tcl``)
always ran at both corners; it now repeats the core_clk skew over the nine
blocks for both at its end.

On the closure run the sign-off's clock checks pass: the worst register
clock slew is 49.2 ps at TT (``u_rs_decoder.stage7_root[18]``), no clock pin is
over 60 ps, and the core_clk port skew is 41.3 ps against 50 ps. The
project's clock-tree check gives the core_clk skew over the nine blocks as
68.0 ps at SS and 61.3 ps at FF (insertion 467.7 and 317.5 ps), both under
100 ps, against 94.6 ps at SS on the first pass.

Data slew
---------

The worst pins of the first pass were BUFx2 placement buffers on long nets
to the lanes' ``ltx_data`` and ``ctl_time`` pins, about 220 um of M6 across
the strip. The estimates that the repairs use read them well under the limit.
For ``place8088`` of the trial build (the first pass with the leaf cap):

==============================  ==========
parasitics                      slew at SS
==============================  ==========
placement estimate              233 ps
global-route estimate           271 ps
extraction (sign-off)           403 ps
==============================  ==========

Extraction gave that net 59.8 fF of wire for 231 um, 0.26 fF/um, where the
estimate's M6 figure is 0.176 fF/um. A per-layer fit of the estimate to the
extraction over all routed nets of the trial build (``flow/scripts/rc_samples.tcl``
and ``flow/scripts/rc_fit.py``, 13,265 nets of 5 um or more) puts M6 at
0.2017 fF/um on average, 14% above the estimate, and M2 to M5 below it, with a
median error of 12% and 10% of nets off by more than 28%. Dense parallel buses
on M6 sit at the top of that spread, so the estimate's own layer figures
cannot be corrected to cover them. The second kind of pin was a BUFx10 on one
91-load net of M2 and M3 in ``u_bank0``, whose estimate left out the via
stacks down to every pin (345 ps at its far loads at SS).

Three attempts went into the fix, judged at placement and global route:

1. A fanout cap of 32 at placement, with repeaters every 100 um. The resizer
   built trees of BUFx2 and hold cells on the reset and select nets, and
   setup at placement read -355.7 ps. It was dropped, and the repair at
   placement now runs with the run's list of cells that must not be used.
2. A fanout cap of 64 at global route. Its new buffers were BUFx2 driving 64
   loads at 360 to 516 ps of slew (global-route estimate), and the setup
   repair that followed started at -207.5 ps. It was dropped.
3. The transmit relay's lane-side registers held by placement regions above
   their own lane. The flow's global placement does not honour the regions:
   on the placed tile, relays 0 to 2 had none of their 34 registers inside.

What stands: repeaters no more than 170 um apart from placement on (just under
the resizer's delay-optimal spacing of 173 um, so no path pays for them), and
design-rule repair on global-route parasitics with a 50% slew margin, that is
160 ps, from the factor of two between estimate and extraction measured above.
The repair runs once more after hold repair and the incremental route, on the
routes as they then stand::

  [INFO RSZ-0034] Found 1253 slew violations.
  [INFO RSZ-0038] Inserted 1817 buffers in 955 nets.
  [INFO RSZ-0094] Found 20 endpoints with setup violations.
  [INFO RSZ-0032] Inserted 536 hold buffers.
  [INFO RSZ-0034] Found 17 slew violations.
  [INFO RSZ-0038] Inserted 25 buffers in 18 nets.

At global route: setup +0.7 ps and hold +14.4 ps in func at their corners,
0 overflow. The margin costs setup: the repair's buffers took the setup repair
back to -16.7 ps on 20 endpoints, which it then closed.

The twenty worst nets, slew at SS as the worst over the net's pins from the
flow's own extraction (which measures the lanes' input pins too, where the
sign-off's check reads only the driver pins):

First pass (the files of ``22f1336``):

==================================  =========  ===========  =====  =======
net                                 length um  driver       loads  slew ps
==================================  =========  ===========  =====  =======
net8088                             218.7      BUFx2        1      812.8
net8092                             221.3      BUFx2        1      768.9
net8098                             223.8      BUFx2        1      715.2
net8090                             217.6      BUFx2        1      700.5
net8094                             211.2      BUFx2        1      656.3
net8089                             210.6      BUFx2        1      649.8
net8077                             215.5      BUFx2        1      612.1
net8087                             219.7      BUFx2        1      597.7
net8071                             333.4      BUFx3        5      586.1
net8109                             218.0      BUFx2        1      571.6
net8096                             223.6      BUFx2        1      549.0
net8091                             230.2      BUFx2        1      511.5
net8093                             216.0      BUFx2        1      511.4
net8095                             214.6      BUFx2        1      501.7
net8882                             221.5      BUFx2        1      484.2
net8097                             224.1      BUFx2        1      466.6
net8108                             225.1      BUFx2        1      466.5
net8880                             222.1      BUFx2        1      462.1
net4619                             298.5      BUFx12f      1      460.9
net8081                             226.0      BUFx2        1      458.3
==================================  =========  ===========  =====  =======

Closure run:

==================================  =========  ===========  =====  =======
net                                 length um  driver       loads  slew ps
==================================  =========  ===========  =====  =======
net8087                             162.2      BUFx3        3      234.8
net8469                             102.5      BUFx2        1      208.7
net8432                             109.5      BUFx2        1      207.1
net8081                             160.4      BUFx3        3      206.9
net8427                             107.9      BUFx2        1      206.7
net8368                             98.9       BUFx2        1      202.6
net8439                             104.4      BUFx2        1      200.6
_26416_                             46.9       INVx1        4      197.8
net7758                             114.9      BUFx2        4      196.6
_31794_                             46.1       AO22x1       2      195.7
_44578_                             44.5       AO22x1       2      194.3
_20533_                             49.1       AO21x1       1      193.3
_05341_                             55.9       SDFHx1       2      191.7
_26383_                             39.9       INVx1        4      190.9
net7790                             166.1      BUFx5        5      190.5
net8426                             102.6      BUFx2        1      190.0
net8061                             104.9      BUFx2        1      189.8
_33481_                             144.4      INVx4        2      189.4
net8251                             133.7      BUFx3        2      187.5
u_lane_stats0.prim_mismatch         95.5       u_lane0 pin  1      186.9
==================================  =========  ===========  =====  =======

The first pass's long nets drove the lanes' inputs at up to 813 ps; on the
closure run no net in the tile reads over 235 ps at SS.

Shift hold at the transmit ports
--------------------------------

In shift mode, every input is timed from scan_clk's mean arrival at the port
registers. The skid registers of ``u_tx_relay3`` sit on a leaf whose clock
arrives 57 ps after that mean at FF (452.6 ps against 395.2 ps), while the
path from ``ltx_data3[10]`` through its input buffer is 68.4 ps. Hold needs
the path to cover the late clock, 10 ps of uncertainty and 5.5 ps of hold
time, so the pair is short by 4.5 ps on the trial build. The first pass's ECO
repaired these paths to +5 ps, and its full detailed route moved them by up to
12.8 ps.

The intended fix was to route only the nets that the ECO changes, so that the
repaired paths keep their wires. The installed router does not do that: with
the guides of every other net removed, and again with every other net's
wires marked fixed, its first iteration went through the whole tile (20% after
5 minutes at 19 GB, as for a full route), so both attempts were stopped. The
ECO therefore still routes the whole tile again. A 20 ps shift margin
everywhere was tried next: the repair reached +7.1 ps and then stalled on
``u_rx_release4.port_data[51]`` (scan input), adding buffers for 5,960 passes
(+0.7% area) without gaining, and was stopped (the run record Release 1.1,
second release run, reads such a table again: its rows are endpoints of the
repair's first pass, so these were most likely other endpoints getting their
buffers while the worst stayed; not run again). What stands: shift and func
repair to 5 ps, and in shift mode the transmit input ports are repaired as if
their data came 15 ps earlier (``flow/scripts/eco_tile.tcl``), 20 ps in all,
more than the 12.8 ps that the route moved. In the same stage the routed
result is extracted again and both modes are measured without repair::

  shift before: setup 634.3 ps, hold -38.1 ps
  shift after:  hold 5.0 ps, 622 cells added
  func before:  setup -16.3 ps, hold -14.5 ps
  func after:   hold 5.0 ps, 7 cells added
  detailed route: 16,899, 1,631, 928, 2, 1, 1 and 0 violations
  re-extracted, shift: setup 635.1 ps, hold 2.2 ps
  re-extracted, func:  setup -17.5 ps, hold 2.2 ps

Shift hold now holds through the route (+2.2 ps after it, against -7.8 ps on
the first pass). The port margin has a cost that the shift-mode repair cannot
see: before the shift repair, func setup on the extracted routed tile was
+23.5 ps at SS; after it, ``u_tx_relay5.skid_payload[2]`` read -15.4 ps, the
only endpoint under +14.6 ps, because hold buffers on its transmit port path
also delay the functional path through it. The func repair fixes hold only.
Restricting the extra margin to the ports whose paths have setup to spare, or
repairing both modes in one session, is the next step.

SRAM orientation
----------------

The flow's check judged each SRAM by the bank's centre and the project's by
the centroid of the cells on each SRAM's local nets, so they disagreed on
three SRAMs. Both now apply one rule to every SRAM: that centroid must lie on
the pin side of the SRAM's centre line. Every bank's logic lies west of its
SRAMs or level with them (on the first pass, the median bank register of
banks 1 to 3 was 63 to 217 um west of the bank, because the read side heads
for the receive ports in the west half), so every SRAM now faces west. The
floorplan also makes a region for the cells on each SRAM's pins, west of that
SRAM, but global placement does not hold them (24 to 81 of 84 to 108 members
inside, counted on the placed tile), so the orientation passes on where the
placer puts the logic, not on the regions. A planted fault, one SRAM mirrored,
fails both checks.

On the final tile the project's check reads ``SRAMs with pins away from
their logic 0 of 12``, and the flow's check at placement ``sram_orientation:
12 SRAMs, 0 facing away``. The planted fault (``u_bank2.u_sram1`` mirrored)
fails the project's check as planted (``make scripts-faults``), and the flow's
check on a copy of the placed tile with the same SRAM mirrored gave
``FAIL  sram_orientation: 12 SRAMs, 1 facing away``; the whole planted-fault
script of the flow (``make flow-faults``) was not run in this session.

Hand-off views and reports
--------------------------

``make handoff HANDOFF_RUN=closure-s4`` on the closure run's results ended
``handoff: 37 of 37 items in build/handoff``. Its flat report of the Gray
buses, from routed parasitics at SS, gives ``worst bit 153.3 ps (u_lane6
tx_elastic_buffer read_gray), widest spread 20.3 ps, 112 bits in 32 buses``
(limits 700 ps and 150 ps). Its receive-latency report, from RTL runs of the
tile bench, gives 22 cycles on every lane at +100 ppm, 0, -2,400 ppm and the
spread-spectrum sweep, with no overflow or underflow of either elastic
buffer. The manifest names the commit as ``5df4dd5-dirty`` because the run
records were not yet committed; no flow file differed.

Results
-------

``signoff run signoff/pcs_tile.toml --record`` on the closure run ended::

  FAIL  electrical   13 of 14 items passed
  FAIL  slack        41 of 43 items passed
  FAIL  clocks       13 of 15 items passed
  SIGNOFF FAIL pcs_tile (not signed off): 26 passed; failed: slack, clocks, electrical

Four of the five failing items are pending rows with nothing left under them
(shift hold, data slew, clock slew, port skew), which the tool asks to remove,
and they are removed, with the project's row for SRAM orientation. The one true miss is func setup at SS, -17.9 ps at
``u_tx_relay5.skid_payload[2]``, now the only tile row in ``signoff/pending``.
DRC (1,688 s), LVS, routing, gatesim 24 of 24, equivalence, power and IR
pass.

=====================================  =========================  =========================
figure                                 first pass (``22f1336``)   closure run (``5df4dd5``)
=====================================  =========================  =========================
setup, worst of every mode and corner  +11.9 ps                   -17.9 ps (func SS, 1 endpoint)
hold, worst of every mode and corner   -7.8 ps (shift FF)         +2.2 ps (FF)
data slew at SS                        408.7 ps, 108 pins over    208.7 ps, 0 pins over
clock slew at TT                       130.1 ps, 92 pins over     49.2 ps, 0 pins over
core_clk port skew at SS               50.95 ps                   41.3 ps
core_clk skew over nine blocks         94.6 ps (SS)               68.0 ps (SS), 61.3 ps (FF)
largest leaf                           108 register pins          24 register pins
SRAMs facing away (one rule)           4 of 12                    0 of 12
flat timing                            shift FF hold -13.6 ps     func SS setup -26.3 ps
power (workload, TT)                   165.99 mW                  166.62 mW
IR drop VDD, VSS                       1.89%, 1.34%               1.89%, 1.34%
die                                    621.672 x 173.415 um       621.672 x 171.255 um
placed cells (buffers, ties included)  55,617                     58,125
wire                                   526,943 um                 525,184 um
=====================================  =========================  =========================

The die is 2.2 um lower because the floorplan's trial placement counted 1,119
wires at the worst cut (1,152 on the first pass), so the strip is 64.2 um. The
lane's views were not rebuilt: the abstract written from the final lane has
its blockage 11 nm further west than the tree-stage abstract that the tile was
placed and routed against, which no check flags.

A check-only run with the updated pending list (``signoff run --only
slack,clocks,electrical``) ended ``PASS electrical 13 of 13``, ``PASS clocks
13 of 13`` and ``OPEN slack 41 of 42``.

The ECO was started once more with the extra shift margin on the data ports
alone (``ltx_data`` and ``ltx_prim``, files of ``6a6a425``). On the extracted
routed tile its repairs read::

  shift before: setup 634.3 ps, hold -38.1 ps
  shift after:  hold 5.0 ps, 618 cells added
  func before:  setup 13.3 ps, hold -14.5 ps
  func after:   hold 5.0 ps, 7 cells added

so func setup stays at +13.3 ps where the first attempt left -16.3 ps. Its
detailed route, the re-extracted check and a sign-off run had not finished
when the session ended, so none of this run's figures stand in the tables.

What was open at that point: the func setup miss at one transmit port path,
and the regions, which the placer ignores.

The data ports' margin
----------------------

The next session ran that ECO to the end on the same routed tile
(``make pcs_tile-final``, files of ``6a6a425``, which change only
``flow/scripts/eco_tile.tcl`` from ``5df4dd5``). The ECO took 3,410 s and the
final stage 426 s, with the release run's flow beside them on the machine.
Its lines::

  shift before: setup 634.3 ps, hold -38.1 ps
  shift after:  setup 634.3 ps, hold 5.0 ps
  func before:  setup 13.3 ps, hold -14.5 ps
  func after:   setup 13.3 ps, hold 5.0 ps
  eco: 625 cells added
  detailed route: 16,784, 1,528, 889, 23, 1, 1 and 0 violations
  re-extracted, shift: setup 635.1 ps, hold 2.0 ps
  re-extracted, func:  setup 3.3 ps, hold 2.0 ps

A check-only sign-off run on it (``signoff run signoff/pcs_tile.toml --only
slack,clocks,electrical``, with the pending list empty) ended::

  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       13 of 13 items passed

Func setup at SS is +3.2 ps (``ltx_valid3`` to
``u_tx_relay3.skid_payload[0]``), and hold is +2.7 ps at FF in both modes.
The route took 10 ps of the +13.3 ps that the repair left, so this margin is
thin: the transmit port paths of the relays are the tile's critical setup
paths, with hold buffers of the shift repair on them.

The project's flat timing first read func setup at SS as -5.9 ps on the same
path. The difference was the check's own: in the flat netlist the lanes are no
macros, so the mean clock arrival that the port delays count from took in
every lane register, and its reference register (in ``u_rs_decoder``) was
9.1 ps later than the one that the tile's sign-off takes over the tile's own
registers. The specification counts port budgets from the tile's port
registers, as sign-off does, so the flat check now resolves the port delays
on the routed tile alone (the hand-off's constraints script) and reads those
numbers in the flat session. It then gives func setup +3.2 ps at SS and hold
+2.7 ps at FF, the sign-off figures. A planted fault on the routed levels
(9.9 ns of scan_clk uncertainty) fails it as planted.

============================  ===========================  ================================
figure                        closure run (``5df4dd5``)    data ports' margin (``6a6a425``)
============================  ===========================  ================================
func setup at SS              -17.9 ps, 1 endpoint         +3.2 ps
hold at FF, func and shift    +2.2 ps                      +2.7 ps
ECO cells                     629                          625
flat timing, func SS setup    -26.3 ps                     +3.2 ps (-5.9 ps with the flat mean)
============================  ===========================  ================================

The release run rebuilt both levels from an empty build folder with these
files and gives the whole sign-off (run record Release 1.0).
