Tile clock trees, global route and a first detailed route
=========================================================

The tile was taken from synthesis through its clock tree and global route on
the lane's views after the lane's tree (``make pcs_tile-grt``, four threads),
with the files of commit ``65f0c79``. Its detailed route then stopped on SRAM
pin access. No whole sign-off run of the tile exists yet.

Placement
---------

Two constraint changes came first. The lanes' scan ports get 250 ps in
functional mode, because the chains of lanes 6 and 7 cross the die to the
west-end scan pins: at 500 ps the scan outputs missed by 205.5 ps and the scan
inputs by 134.1 ps at placement. With them, placement ended at -12.3 ps of
setup (ideal clocks, SS). Synthesis gives 50,749 cells.

Clock trees
-----------

core_clk and scan_clk run from their pins as three-level H-trees of BUFx12
SLVT buffers with equal wire to the eight lane pins and a branch to the top's
clock mux. The tree builder works only below the muxes. SRAM clocks hang on
buffers beside the nearest register leaf, and delay buffers at the branch
roots balance the lanes (pin arrival plus the tree path in the lane's view)
to the top's registers. From the stage's report (placement parasitics)::

  block      slow min   slow max   fast min   fast max
  u_lane0       388.7      427.7      255.9      287.7
  u_lane7       387.6      426.6      254.8      286.6
  top           399.1      438.0      251.3      293.7
  slow corner: core_clk insertion 387.6 to 438.0 ps, skew across the nine blocks 50.4 ps (limits 600 and 100): within
  slow corner: cfg_clk 409.4 to 418.5 ps, mean 411.8 ps over 76 pins, against the top's core_clk mean 414.3 ps: -2.5 ps
  fast corner: cfg_clk 250.0 to 258.3 ps, mean 252.7 ps over 76 pins, against the top's core_clk mean 264.5 ps: -11.8 ps

After the stage, functional setup was +3.8 ps and hold +0.4 ps, with 4,945
hold buffers. The trunk to the lane pins is about 215 ps at SS, against the
plan's 250 ps.

Global route
------------

Overflow 0, with 12.4% of the routing resources used. On global-route
parasitics 108 endpoints missed setup by up to 88 ps (bank buffer and release
registers), and repair brought setup to +2.1 ps before hold repair. The stock
hold repair then added a buffer a pass for over 800 passes on one endpoint,
``u_rs_decoder.input_syndrome[12]``, at -4.7 ps: its launch leaf is about
60 ps earlier and its setup path's launch leaf 62 ps later than its capture
leaf, so neither side has room. ``-max_iterations`` did not bound it, and
running the repair inside one incremental global route tripped GRT-0228. The
stage's own repair now keeps the stock order and gives hold repair a budget of
1.5% of the instances (881 buffers, then RSZ-0060). (The run record Release
1.1, second release run, reads such a table again: a row is one endpoint of
the repair's first pass, not a pass, so the rows after the worst endpoint
stopped gaining were most likely other endpoints getting their buffers. This
run was not repeated to confirm it.) The stage ended at::

  slow corner: setup worst slack -2.5 ps, TNS -2.5 ps, hold worst slack 22.6 ps, TNS 0.0 ps
  fast corner: setup worst slack 213.7 ps, TNS 0.0 ps, hold worst slack -4.7 ps, TNS -4.7 ps
  global route overflow: 0

The stage's first attempt at this budget ran beside an earlier attempt that had
not stopped, and its ORFS log step failed at the end. The database was checked
to be the later run's (55,742 core cells, against 55,791 in that run's last
legalization and 56,032 in the other's) and the stage's last steps were run by
hand: the copy, the overflow line and the shift-mode report.

``signoff run signoff/pcs_tile.toml --early build/pcs_tile/grt.odb`` passed
lock, placement (taps), exceptions, constrained and sdc (PARTIAL, as every
early run).

Detailed route
--------------

The detailed route stopped after 5.5 minutes::

  [ERROR DRT-0255] Maze Route cannot find path of net trunk_sram_0_clk in worker of routeBox ( 71820 135660 ) ( 75810 139650 ).
  [ERROR DRT-0255] Maze Route cannot find path of net u_bank0.u_sram0.read_data\[13\] in worker of routeBox ( 71820 127680 ) ( 75810 131670 ).

Six nets of SRAM pins failed in the first workers. The SRAM pins are 24 by
24 nm squares on M4. With the SRAMs at y = 127.98 um, each pin's center lies
12 nm off the M4 track grid (tracks at 12 + 48k nm), because the macros were
placed on the row grid without regard to the tracks. A trial on a copy of the
global-route database, with every SRAM moved up 36 nm so that its pins sit on
tracks, is described below.

SRAM trial
----------

The trial moved the twelve SRAMs of the global-route database up by 36 nm,
ran the global route again and ran one iteration of detailed routing at eight
threads. The whole iteration completed with no DRT-0255 and no pin without a
path, against six unroutable nets at 10% before, and left 16,391 violations
for later iterations, which the trial did not run. ``flow/scripts/tile_macros.tcl``
now moves each SRAM to the nearest row that puts its pins on the M4 tracks
(0.54 um down at the present plan); the tile has not been rebuilt with it.

What is open
------------

* The tile's detailed route, ECO, GDS, views and its whole sign-off run.
* The flat timing, clock, Gray-bus, SLVT and utilization checks of the
  project on the routed tile.
* The single hold miss at ``u_rs_decoder.input_syndrome[12]`` (-4.7 ps on
  global-route parasitics) needs its leaves brought closer. The tile's ECO
  adds no hold buffers yet, because an added cell sends the whole tile back
  through detailed routing.
