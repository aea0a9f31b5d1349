# Diadem-PCS

Diadem-PCS is the packet-mode coding tile of a 24G SAS expander in ASAP7 at a
1.0 GHz core clock. One tile serves eight phys. Each phy has a hardened lane
partition, `pcs_lane`, that packs four dwords into a 150-bit packet, scrambles
and RS(30,26)-encodes packet pairs over GF(2^10), and moves them through an
elastic buffer and gearbox to its 30-bit SerDes port, and that on receive
aligns the SerDes stream, moves packets into the core clock and computes
syndromes. The top, `pcs_tile`, holds the shared Berlekamp-Massey, Chien and
Forney decoder, four banks of three 32x46 SRAMs that hold packets during
decode, eight receive ports released at a fixed latency of 22 cycles, and an
AXI4-Lite register port.

![The tile after routing and its ECO: eight lanes along the south edge, the SRAM strip and the top's logic](runs/img/pcs_tile_final.png)

## Status

Release 1.1 is the signed-off design, at commit `53af02b` (run record
Release 1.1, fourth release run). One `make signoff` from a clean clone and
an empty build folder ended `SIGNOFF PASS pcs_lane` (28 checks) and
`SIGNOFF PASS pcs_tile` (30 checks) under the release bars (`--release`),
every project check passed and `make handoff` made 40 of 40 items, in 1 h
51 min on this machine kind. Scaled by the slower machine's ratios on the
same-work stages within that run, it would take 3 h 3 min to 4 h 28 min
there (3 h 26 min on their summed ratio), inside five hours by every ratio
of the run. That is an estimate, not a run there: the third release run,
on a faster spell of this machine, gave ratios up to 2.91, which would put
this run at 5 h 24 min. The earlier clean runs of release 1.1 were
`29d703c` in 3 h 54 min (run record Release 1.1), `b691789` in 3 h 9 min
(run record Release 1.1, second release run) and `cb0a60b` in 2 h 3 min
(run record Release 1.1, third release run), whose flow first routed the
tile in detail once: its tree stage takes over most of global route's hold
and design-rule repair, the lanes' chain ports get their own hold margins,
and the ECO mends the routed tile's 2.8 ps setup miss with five
threshold-voltage swaps. The fourth run rebuilt the third's databases byte
for byte, with sessions run side by side and more threads where the result
does not follow the thread count. Release 1.1's tile: setup +10.3 ps, hold
+6.1 ps, one detailed route.

Release 1.0, at `82ef350`, was the first signed-off release. One `make
signoff` from a clean checkout and an empty build folder rebuilt both levels
to GDS with their ECOs and ended `SIGNOFF PASS pcs_lane` and `SIGNOFF PASS
pcs_tile`, under the release bars too, and every project check passed (run
record Release 1.0). The target table below gives its figures. It was
repeated on a second machine from `fd26d53` (run record Release 1.0,
repeated on a second machine), which rebuilt both levels with the same ECO
and file sizes but was stopped before the tile's verdict, the flow running
22 to 64% slower there.

What moved against release 1.0:

| figure | release 1.0 | 1.1 development run | release 1.1 (third and fourth release runs) |
|---|---|---|---|
| clean `make signoff`, on the machine that ran it | 4 h 58 min | n/a | 2 h 3 min (third), 1 h 51 min (fourth) |
| detailed routes of the lane | two (ECO of 29 cells) | one (nothing to repair as routed) | one (nothing to repair as routed) |
| detailed routes of the tile | two (ECO of 625 cells) | two (ECO of 91 buffers and 10 resized cells, for a setup miss of 19.9 ps and a hold miss of 1.4 ps) | one (5 cells swapped to faster threshold-voltage twins for a setup miss of 2.8 ps as routed) |
| tile setup, worst | +3.2 ps (transmit port path) | +14.1 ps (decoder input arbitration); transmit ports +17.6 ps | +10.3 ps (decoder syndrome inputs) |
| tile hold, worst | +2.7 ps | +2.8 ps | +6.1 ps |
| lane setup and hold | +40.2 ps, +2.2 ps | +54.9 ps, +0.3 ps | +54.9 ps, +0.3 ps |
| core_clk port skew | 42.1 ps | 22.5 ps | 25.5 ps |
| tile placed cells, cell area | 58,121, 8,275 um2 | 60,783, 8,462 um2 | 65,980, 8,842 um2 |
| lane placed cells | 24,804 | 26,538 | 26,538 |
| tile power, IR drop | 166.6 mW, 1.89% | 167.1 mW, 1.46% | 167.4 mW, 1.55% |
| tile global route, detailed route, ECO (s) | 2,091, 2,912, 3,083 (8 threads) | 2,243, 1,278, 1,770 (14 threads, another machine) | 1,106, 1,213, 301 (third; global route at 4 threads); 913, 1,195, 243 (fourth; global route at 10 threads, detailed route at 14) |

The lane's rows of `runs/signoff.csv` come from its development build with
the committed flow (lane B in the run record Release 1.1, development run);
the tile's come from a recording run of the development build of the
committed flow (run D in the run record Release 1.1, third release run).
`tb/pending` is empty.

RTL freeze is declared at commit `b8ad025`. From there on an RTL change needs
a reason from a report, a review or a failing test, written in its commit.

## Targets and results

Figures are from the release run (run record Release 1.0) unless a row names
another run record in [runs/](runs/runs.rst).

| target | specification | measured | run |
|---|---|---|---|---|
| receive throughput, 8 lanes | at least 1,190 packets per 1,000 cycles | 1,198.3 | Release 1.0 |
| transmit throughput, 8 lanes | at least 4,750 dwords per 1,000 cycles | 4,800 | Release 1.0 |
| receive latency, buffer read to port | at most 22 cycles | 22 on every lane at +100 ppm, 0, -2,400 ppm and the spread-spectrum sweep, no buffer overflow or underflow (RTL runs, `make handoff`); 22 in each of the 48 gate-level runs of the final tile netlist that print it (sign-off's gatesim) | Release 1.0 |
| SerDes-to-port delay | 25.3 to 26.4 ns | 25.334 to 26.336 ns | Release 1.0 |
| coverage, lines and branches | 90% at each level | lane 100% and 98.8%, tile 100% and 99.5% | Release 1.0 |
| mutants caught, all and control | 85% and 70% | lane 28 of 30 (93.3%) and 17 of 20 (85%); tile 26 of 30 (86.7%) and 18 of 20 (90%) | Release 1.0 |
| whole tile, instances | about 217,000 | 222,923 logic cells, buffers and ties aside (8 x 22,341 + 44,195); 256,565 placed cells with them (8 x 24,804 + 58,121), fill and taps excluded | Release 1.0 |
| lane size | 25,000 instances | 25,037 cells at synthesis, 24,804 placed | Release 1.0 |
| top size | 17,000 instances (plan) | 50,534 cells at synthesis, 44,195 without buffers and ties (bound 51,000), 58,121 placed | Release 1.0 |
| lane outline and utilization | 58% | 69.9 x 99.4 um, 58.2% at floorplan, 59.6% routed (60.0% with taps) | Release 1.0 |
| lane timing, every mode and corner | not negative | setup +40.2 ps, hold +2.2 ps | Release 1.0 |
| tile timing, every mode and corner | not negative | setup +3.2 ps (func, SS), hold +2.7 ps (FF) | Release 1.0 |
| flat timing, tile with its eight lanes | not negative | func: setup +3.2 ps at SS, hold +2.7 ps at FF; shift: setup +339.2 ps, hold +2.7 ps; port delays from the mean arrival at the tile's own registers | Release 1.0 |
| lane clock trees | core 250 ps share; rx, tx 350 ps and 80 ps skew | core skew 49.4 ps at sign-off; rx 188 ps and 9.6 ps, tx 187 ps and 18.9 ps from the lane pin (SS) | Release 1.0 |
| tile clock tree, core_clk over nine blocks | 100 ps skew, 600 ps insertion | 69.0 ps and 468.4 ps at SS, 62.2 ps and 318.2 ps at FF; 230 to 239 ps of trunk to the lane pins at SS | Release 1.0 |
| clock slew and core_clk port skew | 60 ps at TT; 50 ps | 49.0 ps; 42.1 ps at SS | Release 1.0 |
| data slew | 320 ps | 219.5 ps worst (FF), 215.7 ps at SS, none over | Release 1.0 |
| power and IR drop | IR at most 2% at the tile, 1% in the lane, 3% summed | tile 166.6 mW, VDD 1.89% and VSS 1.34%; lane 12.17 mW, VDD 0.25% and VSS 0.27%; summed VDD 2.14%, VSS 1.61% (estimates, with 0.5 mW a SRAM) | Release 1.0 |
| DRC, LVS, routing | clean | both levels: 0 router markers, DRC clean, LVS by tracing | Release 1.0 |
| Gray buses | 700 ps a bit, 150 ps spread | all 32 buses in the flat tile: worst bit 153.3 ps, widest spread 20.3 ps at SS | Release 1.0 (`make handoff`) |
| SLVT share | at most 35% of instances | lane 19.1%, tile 7.2% | Release 1.0 |
| tile die | near 4:1, lanes along the south edge; at most 108,000 um2 | 621.672 x 171.255 um (3.6:1), 106,464 um2 | Release 1.0 |
| tile channels | at most 10 um | 8.01 um | Release 1.0 |
| SRAM orientation | pins face their logic | 12 of 12 (0 facing away) | Release 1.0 |
| cfg_clk against core_clk at the pins | (integration) | cfg_clk may arrive 45 ps before to 64 ps after core_clk | Release 1.0 (`make handoff`) |

## Closed

- Specification, interface, integration notes and the design review table
  (`doc/`), with each review finding's covering test and its result.
- Reference model with 43 self-tests, generated RTL constants and decoder case
  vectors (`model/`, `rtl/pcs_constants.svh`, `tests/cases/`).
- Full RTL of both levels (`rtl/`), DEPTH = 8, frozen at `b8ad025`.
- Tile testbench with twelve runs, coverage above 90% of lines and branches
  and mutants above the bars at both levels, all in the landing check.
- Both levels from RTL to GDS, with the lane's views for the tile.
- Tile closure (run record Tile closure): clock slew and port skew (a 24-pin
  cap on the tree stage's leaf balancing), data slew (repeaters at most 170 um
  apart and design-rule repair on global-route parasitics at half the slew
  limit), shift hold at the transmit ports (a 15 ps extra margin on the data
  ports in the ECO), func setup on the transmit port paths (the extra margin
  kept off `ltx_valid`), and SRAM orientation under one per-SRAM rule in both
  checks.
- Release 1.0 (run record Release 1.0): one `make signoff` from an empty build
  folder, both levels `SIGNOFF PASS` with and without the release bars, every
  project check and planted fault passing, and `make handoff` with every item.
- `make handoff`: both levels' GDS, LEF abstracts, Liberty at three corners,
  netlists and SPEF, constraints per mode and corner with the clock arrival
  resolved to numbers, the tile's pin order against the specification, the
  Gray buses of all eight lanes from the flat design, the receive latency and
  elastic buffers per lane and offset, the cfg_clk alignment bounds, and a
  manifest; each of its checks is seen to fail on a planted bad input
  (`make handoff-faults`).
- Scan: four chains a lane and three in the top, stitched after placement with
  lockup latches between trees, shifted through every chain of both levels'
  final netlists by `scripts/scan_shift.py`, which also writes each level's
  chain order for test (`build/LEVEL/scan_chains.txt`). The lane's two core
  chains are balanced (1,387 and 1,386 flops); the rx and tx chains (1,436 and
  355) and the top's cfg chain (72) are each one clock tree, as the chains
  must be, so they cannot be balanced against the others.
- The project's own checks (`scripts/`), each seen to fail on its planted bad
  input (`make scripts-faults`, 15 planted faults: the fourteenth, added after
  release 1.0 at `19875ff`, inverts the tile's trunk where it drives a lane's
  clock pin; the fifteenth moves a transmit port register away from its
  pins), and the flow's own checks with their planted faults (`make
  flow-faults`, 9, the ninth an abstract whose blockage moved 11 nm).
- For release 1.1, on `main` (run record Release 1.1, development run):
  both modes' hold repaired after the tree and at global route, through
  shift mode's port budgets in the flow's constraints and, in the lane,
  crossing exceptions that name the functional clocks there, so that the
  lane is routed in detail once; an ECO stage that measures the routed level
  in both modes and repairs (by sizing for setup, by buffers for hold) and
  reroutes only on a miss; the transmit and receive port registers and the
  relays' lane-side registers placed beside their pins before global
  placement, in place of the regions, with the utilization check reporting
  where they and the SRAM pin cells ended up; the lane's abstract equal to
  the routed lane's by construction, with a check in the views stage; the
  tile timing the lanes by the routed lane's views from its tree on;
  detailed routes pinned at 10 threads (lane) and 14 (tile); one sign-off
  run a level under the release bars in `make signoff`, and `make record`
  for the recording runs; `tb/pending` as the one list of open items.
- For release 1.1, at `b691789` (run record Release 1.1, second release
  run): an ECO stage that, on a routed level that misses hold, first swaps
  cells on the hold paths to their slower threshold-voltage twins, which
  have the same LEF view, so that no cell or wire moves and no detailed
  route follows, and keeps the swaps only when both modes then meet; on the
  tile it mended every shift-mode miss (-4.2 to +3.9 ps) but not func mode's;
  `make signoff` runs the project's checks and the hand-off beside the tile's
  sign-off run.
- For release 1.1, at `cb0a60b` (run record Release 1.1, third release run):
  the tile's tree stage repairs hold with a 20 ps margin and design rules
  with global route's slew margin on placement parasitics, where a buffer
  costs a small part of what it costs on global-route parasitics, so that
  global route's hold repair ends inside its budget with every endpoint at
  its margin; the lanes' receive and transmit chain inputs get 20 ps more
  hold in the flow's constraints, and the lanes' core chain ports shift
  mode's budgets; the ECO's swap step mends a setup miss by faster
  threshold-voltage twins as well, so that the tile is routed in detail
  once; `make signoff` runs the planted faults beside the project's checks.
- Release 1.1, at `53af02b` (run record Release 1.1, fourth release run):
  the lane's timing views, the two modes' tree reports and the ECO's
  measuring sessions run side by side; global route takes 8 threads at the
  lane and 10 at the tile, at which it gave the same databases as at 4; the
  stock final report leaves out its drop analysis, which nothing read; the
  hand-off starts with the project's checks, since it reads none of their
  files, and the tile's sign-off run under the release bars takes `-j 12`.
  The clean run rebuilt the third run's databases byte for byte in 1 h 51
  min, and its stage ratios put it at 3 h 3 min to 4 h 28 min on the slower
  machine.

## Open

- The fit of release 1.1 in five hours on the slower machines is an
  estimate: 3 h 3 min to 4 h 28 min by the stage ratios within the fourth
  release run, whose machine ran up to 1.51 times slower on the same work
  than in the third; the third run's largest ratio (2.91, tile placement)
  would put the fourth run at 5 h 24 min. The next cut is in the cores that
  the run leaves idle: about three busy during the tile's 15-minute global
  route, against 91% from the final database to the end (run record
  Release 1.1, fourth release run).
- Tile setup +10.3 ps against the aim of +15 ps. At global route the worst
  setup path is a transmit port path (`ltx_valid2` to
  `u_tx_relay2.skid_payload[29]`, +3.6 ps estimated, hold buffers on it);
  after routing, the decoder's syndrome inputs (`u_rs_decoder.input_syndrome`)
  read -2.8 ps, which the ECO's swaps took to +10.3 ps. Hold +6.1 ps meets
  its aim of +5 ps; lane hold +0.3 ps at FF.
- The tree stage's hold margin of 20 ps costs area: the tile's cell area is
  8,841.5 um2 against 8,540.6 um2 in the first two release runs of 1.1
  (10,212 hold buffers at the tree stage against 5,785, and 901 at global
  route against 3,082), and its hold repair ends with `RSZ-0064`, leaving
  some endpoints short (global route's repair mends them).
- The transmit port registers sit beside their pins, at the mean clock
  arrival, so their hold still comes from buffers; leaves about 25 ps early
  for them were not tried.
- The lane's flow constraints take about 260 s to read at global route and
  about 130 s after the tree: each of their four `at_mean_arrival` calls
  measures every register's clock arrival (72, 53, 44 and 83 s in a probe
  session at global route). That helper is the sign-off tool's, so the
  calls stand.
- The records Tile clock trees and Tile closure read the global-route hold
  repair's progress table as passes without gain; its rows are endpoints of
  one pass (a note says so there; those runs were not repeated).
- Nothing holds the cells on the SRAMs' pins (the regions that the placer
  ignored are gone); the farthest lies 169.9 um from its SRAM's pin edge.
  The SRAMs face their logic because every bank's logic lies west of it.
- In a clean clone there is no copy of the locked limits' source beside the
  checkout, so `lock` is not applicable there; it passes in the development
  checkout.
- The SRAMs' power is taken as 0.5 mW each, because their model has none, so
  power and IR drop are estimates.

## Use

The project needs the tools of this machine kind: OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest and NumPy, and the `signoff` command,
which is the project's sign-off. Only its `SIGNOFF PASS` is signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench, coverage and mutants at both levels, the lane through placement with its layout checks and planted faults, the tile's synthesis, and early sign-off of both levels |
| `make signoff` | both levels to GDS from the committed files (the lane's routing beside the tile's synthesis and placement, the lane's sign-off run beside the tile's tree and global route), for each level one whole sign-off run under the release bars (`--release`, which also compares the figures with `runs/signoff.csv`), and beside the tile's run the project's own checks with their planted faults and `make handoff`; the outcome, the wall time and each stage's seconds are in `build/signoff/summary.txt` |
| `make record` | a whole sign-off run of each level on what is built, renewing its rows of `runs/signoff.csv`, after a change that moves the figures |
| `make handoff` | the views, constraints, pin order and reports for chip integration, in `build/handoff/` with a manifest |
| `make pcs_lane-place` | one level up to one stage (`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`; `abstract` and `views` for the lane's views) |
| `make scripts-signoff` | the project's own checks on the built results |
| `make model` | regenerates `rtl/pcs_constants.svh` and `tests/cases/` |
| `signoff run signoff/pcs_tile.toml` | the whole sign-off of a level |

Build results go to `build/`, which is not committed. Each flow stage saves a
database and is redone only when the content of its inputs changes. The open
items of the sign-off stand in `tb/pending`, the one list of open items beside the locked RTL and bench.
