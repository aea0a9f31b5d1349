Release 1.1, development run
============================

This record is the development run of the changes planned for release 1.1:
both modes' hold repaired at global route, so that each level is routed in
detail once; the transmit and receive port registers placed beside their
pins in place of the placement regions; the lane's abstract made equal to the
routed lane's; thread counts pinned to what runs beside each stage; and one
sign-off run a level in ``make signoff``. It ran on one machine of this kind
(15 cores, 47 GB), stage by stage from an empty build folder, at the commits
named below. It is not the release run: that is one ``make signoff`` from a
clean clone, which did not run in this session.

Lock and open items
-------------------

``rtl/`` and ``tb/`` are in the locked set now, with a locked ``tb/pending``
of one row ``*``. The project's copies equal the locked files, the project's
``tb/pending`` is empty (the project may drop a locked row), and
``signoff/pending``, which was empty, is gone, since the tool takes one list.
``signoff run --only lock`` passed at both levels (``PASS lock 3 of 3``).

Both modes' hold at global route: the lane
------------------------------------------

The flow's constraints (``pcs_lane_flow.sdc``, read from the tree stage on)
now also give every port shift mode's budget against ``scan_clk`` at its
mean arrival, beside the functional one, so that one hold repair after the
tree and at global route covers the port paths of both modes. Global route
repairs hold to ``PCS_GRT_HOLD_MARGIN``. The ECO stage first extracts the
routed lane and measures both modes without repair; only a negative setup or
hold slack there starts a repair, and any cell that the repair adds or
resizes sends the lane through detailed routing again. Three lanes were
built:

- Lane A, flow of ``6d1c8f1``, margin 15 ps. Global route added 1,709 hold
  buffers (610 s for the stage, of which 261 s pin access and 171 s hold
  repair). As routed it read::

    shift before: setup 644.8 ps, hold -12.9 ps
    func before:  setup 54.7 ps, hold 0.3 ps

  Shift mode's misses were at the first stages of the Gray-pointer
  synchronizers, the reset synchronizers' ``RESETN`` and the receive
  buffer's read register (10 endpoints). The flow's constraints took the
  crossings' hold exceptions from the functional constraints, where they
  name pins (``set_false_path -hold -to`` the first stages), so they also
  took ``scan_clk``'s paths to those pins out of hold repair, while shift
  mode times them as ordinary paths. The ECO added 15 cells and routed the
  whole lane again: the stage took 1,209 s, and the re-extracted lane read
  shift hold +5.1 ps and func hold +11.0 ps. Its sign-off run passed (27
  checks) with setup +54.5 ps and hold +6.4 ps. The tile of this run was
  built against lane A.
- Lane B, flow of ``a3c8fef``, margin 15 ps. In the flow's constraints the
  crossings' hold exceptions name the functional clocks only, after the form
  that the stages carry from the functional constraints is taken out
  (``pcs_lane_crossings.sdc``; the functional and shift constraints set the
  same exceptions as before, and a run of ``exceptions``, ``sdc`` and
  ``constrained`` on them passed with the same 16 exceptions and 1,020
  excepted endpoints). As routed::

    shift before: setup 644.7 ps, hold 0.6 ps
    func before:  setup 54.8 ps, hold 0.2 ps
    eco: as routed, timing met
    eco: 0 cells added

  so the lane was routed in detail once (ECO stage 66 s, measurement only).
  Its recording sign-off run ended ``SIGNOFF PASS pcs_lane`` (26 passed;
  ``lock`` not applicable in that checkout) with setup +54.9 ps and hold
  +0.3 ps (func, FF; shift +2.3 ps). Its figures are the lane's rows of
  ``runs/signoff.csv``.
- Lane C, margin 20 ps. Global route added 3,800 hold buffers (+7% of area)
  in place of 1,709, and as routed one scan path still read -0.6 ps
  (``u_tx_buffer.entries[627]/SI``, shift), so its ECO added one buffer and
  began a second detailed route, which was stopped. The movement between the
  global-route estimate and extraction is partly the clock leaves', which a
  wider margin covers only at the cost of many buffers, so the margin went
  back to 15 ps (``bd466f6``), which repeats lane B.

=======================  ==============  ===========  ===========  ===========
figure                   release 1.0     lane A       lane B       lane C
=======================  ==============  ===========  ===========  ===========
hold margin at grt       10 ps (func)    15 ps        15 ps        20 ps
hold buffers at grt      (not recorded)  1,709        n/a          3,800
as routed, shift hold    -13.4 ps        -12.9 ps     +0.6 ps      -0.6 ps
as routed, func hold     -0.8 ps         +0.3 ps      +0.2 ps      +8.7 ps
ECO cells, reroute       29, yes         15, yes      0, no        1, stopped
setup at sign-off        +40.2 ps        +54.5 ps     +54.9 ps     n/a
hold at sign-off         +2.2 ps         +6.4 ps      +0.3 ps      n/a
placed cells             24,804          26,508       26,538       n/a
=======================  ==============  ===========  ===========  ===========

Lane B's hold buffer count is not in its log any more (lane C's global route
overwrote it in the same folder); its placed cells are 30 more than lane A's.


Both modes' hold at the tile's tree stage
-----------------------------------------

The tile's flow constraints give shift mode's budgets to the ports whose
functional budgets also count from a register's clock pin (the transmit,
receive, AXI4-Lite and the top's own scan ports). The SerDes ports and the
lanes' rx and tx chain ports keep their functional budgets alone: the tree
stage reads the constraints twice, and the guard in the sign-off command's
SDC helpers refuses a plain input delay after one with a reference pin
(``sd_rx_data0[29]``, which stopped the first attempt). Global route now
starts from the tree stage's constraints without the port delays against a
reference pin, which the flow's constraints set anew, because OpenSTA
aborted on replacing them once ``scan_clk`` had its own (``ORD-2018`` in
``enqueueRefPinInputDelays``, seen on the lane).

With placement parasitics after the tree, core_clk reached the nine blocks
within 38.0 ps at SS (374.0 to 412.0 ps) and 43.4 ps at FF; the repair after
the tree added 5,779 hold buffers (margin 10 ps), and both modes read setup
+0.6 ps (func, SS) and hold +9.7 ps (FF).


The tile's global route
-----------------------

The stage took 2,243 s, against 2,706 s on the slower machine and 2,091 s in
release 1.0, with both modes' hold now repaired in it. Each part of it is in
its log (``FLW-0990``, ORFS's ``Took`` lines):

========================================================  =======
part                                                      seconds
========================================================  =======
loading, the flow's constraints read again                19
pin access                                                227
global route, antenna check (0 violations)                45
design-rule repair on global-route parasitics             585
incremental route after it                                36
setup repair                                              36
hold repair, both modes, 15 ps margin                     1,128
incremental route after it                                54
second design-rule repair (47 slew misses) and its route  37
tree report and the shift-mode report                     about 45
========================================================  =======

Hold repair and the first design-rule repair are three quarters of the
stage. The design-rule repair walks about 59,000 drivers at about 100 a
second and mended 1,247 slew misses; the second pass, which 1.0's record
kept because the hold buffers and the incremental routes moved some nets
over the margin, took 37 s and mended 47, so it costs little and stays.
Hold repair found 4,814 endpoints under the 15 ps margin and stopped when
its budget (3% of the tile's own 61,000 instances, 1,849 buffers) ran out
(``RSZ-0060``), with the SRAM write-data pin ``u_bank0.u_sram1.u_macro/wd_in[0]``
held at +3.1 ps through every pass. Of the tile's hold buffers, 932 were
added after the tree and 47 here on the transmit ports' input paths (next
section). Nothing was cut from the stage in this run; the parts to cut
next are named in Open.

As routed and extracted, the ECO stage read::

  shift before: setup 672.6 ps, hold -1.4 ps
  func before:  setup -19.9 ps, hold -1.4 ps

The setup miss is a path inside the decoder, from
``u_rs_decoder.grant_pointer[0]`` to ``u_rs_decoder.input_syndrome[7]``: 925
ps of logic through a net of 40 loads, with the capturing register's clock
52 ps before the launching one's. Global route had estimated it at +0.7 ps
and the tree stage at +0.6 ps with placement parasitics; it has no margin
at global route, whose setup repair runs to 0 ps. The ECO stage, which had
repaired hold only, now repairs a setup miss on the routed database by
sizing alone (``e7286e4``, ``6b34cc4``): 10 cells resized took it from
-19.9 ps to +12.0 ps, and hold repair added 86 buffers in shift mode and 5
in func mode, so the tile was routed in detail a second time.


The port registers
------------------

The floorplan now places, once the grid is built, the registers of every
transmit port (each relay's first station, its group count and ready: 70 a
lane) in rows beside that port's pins on the north edge, the receive ports'
131 output registers a lane beside theirs, and the lane-side registers of
the four relays of two stations (34 a lane) in rows just above the lane pins
that they drive; the four relays of one station drive their lane from the
port registers. These 1,748 registers are fixed for global placement and
freed for legalisation after it (``flow/scripts/tile_port_registers.tcl``,
``post_global_place.tcl``). The first attempts stopped: with the registers
placed before the grid, pdngen cut its rails around them and left 1,648 off
the grid (``PSM-0069``); and a list read as a Tcl list lost the backslashes
of the names (``FLW-0980``).

Their clock arrivals after the tree, with placement parasitics
(``core_clk``; the mean is that of all the top's registers, which the port
budgets count from):

==========================  ===================  ===================
registers                   SS, ps               FF, ps
==========================  ===================  ===================
all the top's registers     mean 391.5           mean 251.6
transmit port, 560          382.6 to 406.2       243.8 to 261.1
receive port, 1,048         383.0 to 410.6       243.0 to 267.3
relay lane side, 140        374.6 to 399.2       237.4 to 259.7
==========================  ===================  ===================

The transmit registers sit at the mean, as the port budgets assume, within
-9 and +15 ps at SS. Their paths from the pins are now short, so the hold
that a zero input delay at the mean asks for (10 ps of uncertainty and the
repair's margin on top of the register's hold time) must come from buffers:
``scripts/port_paths.tcl`` counted 932 hold buffers on the 272 transmit input
paths after the tree and 979 after global route (none on the receive
outputs). In release 1.0 the shift-mode repair on the routed tile alone put
618 buffers on these paths. So the hold buffers did not go away; what
placement changed is the setup that they cost, since the path from
``ltx_valid`` to the skid registers is now short: the worst setup from a transmit port is now +17.6 ps at SS
(``u_tx_relay7.skid_payload[19]``), against +3.2 ps in release 1.0, and the
worst hold from one +31.4 ps at FF, more than the buffers needed. The tile's
worst setup path is no longer a port path (next sections). The port
registers' arrivals at sign-off spread 22.5 ps from the mean (``port_skew``),
against 42.1 ps in release 1.0. To take the
buffers away, the transmit registers' leaves would have to come about 25 ps
before the mean at FF, within the 50 ps that sign-off allows at the ports;
that was not tried.


.. image:: img/pcs_tile_1_1_development.png
   :alt: the final tile of the development run, cells coloured by the unit of their nearest register

The final tile of this run (``flow/scripts/layout_picture.tcl`` on its final
database): the port registers in rows along the north edge, the receive
ports' over the west half and the transmit ports' over the east half, the
decoder (olive) in the middle of the strip and the banks' logic west of
their SRAMs.

The placement regions
---------------------

The floorplan's regions for each SRAM's pin cells and each relay's
lane-side registers are gone (``tile_regions.tcl``): the flow's global
placement did not honour them, and on the placed tile of the closure run
relays 0 to 2 had none of their 34 registers inside. The relay registers are
now placed by script (above). Nothing holds the SRAM pin cells, and no claim
rests on a region any more: the SRAMs face their logic because every bank's
logic lies west of it. The utilization check now reports where both kinds
ended up: on the final tile the farthest cell on an SRAM's
signal pins lies 169.9 um from that SRAM's pin edge (``_62732_`` on
``u_bank2.u_sram1``; reported, not bounded), and the farthest placed register
from the span of the pins that it serves is 10.4 um for the transmit ports,
3.5 um for the receive ports and 12.3 um for the relays' lane side, against a
bound of 20 um. A planted fault moves one transmit register of lane 5 60 um
south (``make faults-utilization-register``). The check's first run on the
final tile failed on its own count of the lane-side registers (it expected
34 for every relay, where the four relays of one station have one each), and
the count was corrected to 140.


The lane's abstract
-------------------

The tile is placed against the lane's abstract from its tree stage, whose
blockage on each layer was the extent of what the database then held; the
routed lane's lay 11 nm further west. Each layer's blockage is now the whole
die (``flow/scripts/abstract.tcl``), and pins and size come from the lane's
floorplan, so the two are equal by construction. The lane's views stage
writes the routed lane's abstract too and compares the two
(``flow/checks/same_abstract.sh``): lane B's ended ``PASS same_abstract:
build/pcs_lane/pcs_lane.lef equals build/pcs_lane/views/pcs_lane.lef (303
pins, 652 rectangles)``. The planted fault in ``make flow-faults`` moves the
M1 blockage 11 nm west in a copy and is seen to fail (``FAIL same_abstract:
... differ in 2 lines``). The blockage now also covers the die's 1 um
margins, where the tile placed no cells anyway (its rows stop 4 um short of
each lane).

The tile also times the lanes by the routed lane's views from its tree on,
in place of from its ECO, so that the tree, the repairs at global route and
the routed measurement all see the lanes as they are signed off; its tree
stage waits for them.


Time
----

Stage seconds on this machine, against a clean ``make signoff`` of
``c0cbeab`` on a slower machine of this kind and against release 1.0's
tile. Lane B ran in its own checkout beside the tile's stages; the tile's
stages ran beside lane A's and lane B's work, its first detailed route at
14 threads with nothing else routing, its second with lane C's route beside
it for its first six minutes:

============  ==========  ============  ============  ============  ===========
stage         lane B      lane, slower  tile          tile, slower  tile, 1.0
============  ==========  ============  ============  ============  ===========
synthesis     44          118           66            185           100
floorplan     61          118           360           395           356
placement     137         300           675           1,190         991
tree          165         177           437           1,062         815
tree view     37          n/a           n/a           n/a           n/a
global route  530         564           2,243         2,706         2,091
route         666 (10 t)  2,001 (8 t)   1,278 (14 t)  4,823 (8 t)   2,912 (8 t)
ECO           66          2,320         1,770         5,108         3,083
final         71          165           330           533           437
views         47          n/a           n/a           n/a           n/a
============  ==========  ============  ============  ============  ===========

The lane's ECO stage is now a measurement (66 s), where it was a second
detailed route. The tile's ECO stage (1,770 s) still held a second detailed
route in this run, for the setup and hold misses above: extraction and the
two measurements took 101 s, the repairs 97 s, the second detailed route
1,456 s and the measurement after it 114 s. Without a miss the stage is the
extraction, the two measurements and the fill, about 2 minutes. The tile's
largest process was its detailed route at 14 threads, 23.5 GB.

("t" is the router's threads.) This machine ran the flow 1.1 to 2.8 times
faster than the slower one, stage by stage, so these figures don't show that a clean ``make signoff``
fits in five hours on the slower machine. Summed along the critical path
here (the lane to its views, then the tile from its tree), the tile's final
database came 2 h 11 min after the start, with the second detailed route in
it, and would have come 1 h 43 min after the start without it; the tile's sign-off run took 33 minutes at ``-j 10`` here. The slowest stage for the next cut is
the tile's global route, and in it the hold repair.


Sign-off
--------

Sign-off of the tile built against lane A (files of ``bd466f6`` for the
flow, whose later changes touch only the lane's margin, which lane B
repeats), a recording run at ``-j 10`` beside the landing check and the
project's checks, 33 minutes::

  SIGNOFF PASS pcs_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``lock`` passed in this checkout. Its figures, against release 1.0:

===========================  =====================  ==============================
figure                       release 1.0            this run
===========================  =====================  ==============================
setup, worst                 +3.2 ps (func SS,      +14.1 ps (func SS, decoder
                             transmit port path)    ``grant_pointer[0]`` to
                                                    ``input_syndrome[0]``)
hold, worst                  +2.7 ps (FF)           +2.8 ps (FF, func and shift,
                                                    ``u_rx_release4`` scan hop)
clock slew at TT             49.0 ps                42.5 ps
core_clk port skew           42.1 ps                22.5 ps
clock skew (top's own)       n/a                    76.2 ps
power (workload, TT)         166.6 mW               167.1 mW
IR drop                      1.89% / 1.34%          1.46%, worst net
placed cells in the top      58,121                 60,783
cell area                    8,275 um2              8,462 um2
wire length                  525,298 um             552,046 um
utilisation                  n/a                    62.1%
===========================  =====================  ==============================

The aim was +15 ps of setup and +5 ps of hold at the tile. Setup falls
0.9 ps short, on the decoder's input arbitration (about 925 ps of logic,
with the capturing register's clock about 50 ps before the launching
one's), which global route left at +0.7 ps and the ECO's sizing brought to
+14.1 ps. Hold falls 2.2 ps short, on a scan path from one register to the
next inside ``u_rx_release4``, at the ECO's 5 ps hold margin less what the
second route moved.

The lane's recording run is lane B's (above). The tile's run read lane A's
report for its check ``levels``; lane A passed its own run (``SIGNOFF PASS
pcs_lane: 27 passed``) with the same RTL.


Project checks
--------------

``make scripts-signoff`` on the built levels (lane A and the tile) passed
ten of its eleven checks. The tile's utilization check failed on its own
count of the relays' lane-side registers (above); with the count corrected,
``make scripts-utilization-tile`` passed. From the logs:

=====================================  ===============================================
check                                  result
=====================================  ===============================================
scan shift, lane and tile              pass
four-state reset simulation            pass
Gray buses, lane and tile              pass
SLVT share                             lane 17.9% (lane A), tile 6.6%
utilization, lane                      58.2% at floorplan, 61.5% routed (lane A)
utilization, tile                      pass after the count's correction; registers
                                       within 10.4, 3.5 and 12.3 um of their pins
clock tree, core_clk over nine blocks  skew 57.3 ps and insertion 432.2 ps (SS),
                                       48.5 ps and 288.6 ps (FF)
flat timing, func                      setup +14.1 ps (SS), hold +2.8 ps (FF)
flat timing, shift                     setup +333.4 ps (SS), hold +2.8 ps (FF)
=====================================  ===============================================

``make scripts-faults`` ran its fifteen planted faults, among them the new
one that moves a transmit port register 60 um south (``FAIL utilization:
transmit port registers, farthest from their pins 62.2 um (560)``). All fifteen failed as planted.
``make flow-faults`` passed 9 of 9, the abstract with its M1 blockage 11 nm
west among them. The landing check (``.ci/run`` in a clean clone of
``bd466f6`` with an empty home folder) ended ``ci: 9 passed, 0 failed``.
``make handoff HANDOFF_RUN=release-1.1-development`` on this build (lane A
and the tile) ended ``handoff: 40 of 40 items in build/handoff, commit
71bc6aa``.

Open
----

- Release 1.1's run: one ``make signoff`` from a clean clone and an empty
  build folder, ending ``SIGNOFF PASS`` under ``--release`` at both levels,
  with every project check and ``make handoff``, within five hours on the
  slower machines. It did not run in this session, and the tile of this run
  was built against lane A, not lane B.
- The tile was routed in detail twice: global route's setup repair runs to
  0 ps, and the decoder path it left at +0.7 ps came out at -19.9 ps; hold
  repair ran out of its budget at 1,849 buffers with endpoints under its
  15 ps margin, and two of them came out at -1.4 ps. A setup margin at
  global route near the 20 ps measured here, and a hold budget that reaches
  the margin, are the next changes; neither was tried.
- Margins: tile setup +14.1 ps and hold +2.8 ps, against an aim of +15 and
  +5 ps; lane hold +0.3 ps at FF (lane B).
- The transmit port registers' hold still comes from buffers (979 on 272
  input paths), since their clock arrives at the mean; leaves about 25 ps
  early for them were not tried.
- The tile's global route is 2,243 s, half of it hold repair; the first
  design-rule repair is 585 s. Nothing was cut from it yet.
- The lane's flow constraints now take about 230 s to read at global route
  (22 s before the crossings' change), which is on the path to the lane's
  views that the tile's tree waits for; the cause (the reset of the
  crossings' exceptions or their ``-through`` form) was not isolated.
- Nothing holds the cells on the SRAMs' pins; the farthest lies 169.9 um from
  its SRAM's pin edge.

