# Diadem-PCS

Diadem-PCS is the packet-mode coding tile of a 24G SAS expander in ASAP7 at a
1.0 GHz core clock, serving eight phys. Each phy has a hardened lane,
`pcs_lane`, that packs four dwords into a 150-bit packet, scrambles and
RS(30,26)-encodes packet pairs over GF(2^10), and passes them through an
elastic buffer and gearbox to its 30-bit SerDes port. On receive it aligns
the SerDes stream, moves packets into the core clock and computes syndromes.
The top, `pcs_tile`, holds the shared Berlekamp-Massey, Chien and Forney
decoder, four banks of three 32x46 SRAMs that hold packets during decode,
eight receive ports with a fixed latency of 22 cycles, and an AXI4-Lite
register port.

![The routed tile of release 1.1](runs/img/pcs_tile_1_1_third.png)

The routed tile of release 1.1, with the eight lanes along the south edge.

## Status

Release 1.1, at commit `53af02b`, is the signed-off design. In its fourth
release run, one `make signoff` from a clean clone, both levels ended
`SIGNOFF PASS` under the release bars (`--release`), every project check
passed, and `make handoff` made 40 of 40 items (run record Release 1.1,
fourth release run). The figures below come from that run's build of
`53af02b`. The earlier runs are described in [Runs](runs/runs.rst), section
Release history.

Release 1.2 adds the `LOCK_LOST` register at `0x00C` as a functional ECO
on release 1.1's routed tile (`eco/`), and is not released yet. Its second
clean `make signoff`, of `27f5a53`, ran in 3 h 35 min on this machine kind:
both levels of release 1.1 ended `SIGNOFF PASS` again with their recorded
figures, every project check passed on the lane and the ECO tile, the
hand-off made 40 of 40 items, and the ECO tile's run ended `SIGNOFF FAIL`
on the slew of two new nets, the `nets_rerouted` goal and a missing record
row (run record Release 1.2). Since then the ECO's check step repairs the
slew by threshold-voltage swaps (`3548317`), the goal is re-derived with
the swept cells' nets (`4c78e18`), and the ECO configuration has its rows
in `runs/signoff.csv`. On that run's build, with the ECO's check and final
steps redone at `4c78e18`, the ECO configuration's run under the release
bars gave `SIGNOFF PASS pcs_tile_lock_lost` with record 20 of 20, setup
+8.3 ps and hold +1.7 ps, every project check passed on that tile, and
`make handoff` delivered its views (run record Release 1.2, functional ECO).
A clean `make signoff` of that commit in one piece has not run, so release
1.1 stays the signed-off design.

## Targets and results

| target | specification | release 1.1 | run |
|---|---|---|---|
| receive throughput, 8 lanes | at least 1,190 packets per 1,000 cycles | 1,198.3 | Release 1.1, fourth release run |
| transmit throughput, 8 lanes | at least 4,750 dwords per 1,000 cycles | 4,800 | Release 1.1, fourth release run |
| receive latency, buffer read to port | at most 22 cycles | 22 on every lane and offset with no buffer overflow or underflow (RTL), 22 in the 48 gate-level runs of the final netlist | Release 1.1, fourth release run |
| SerDes-to-port delay | 25.3 to 26.4 ns | 25.334 to 26.336 ns | Release 1.1, fourth release run |
| coverage, lines and branches | 90% at each level | lane 100% and 98.8%, tile 100% and 99.5% | Release 1.1, fourth release run |
| mutants caught, all and control | 85% and 70% | lane 93.3% and 85%, tile 86.7% and 90% | Release 1.1, fourth release run |
| whole tile, instances | about 217,000 | 222,923 without buffers and ties (8 x 22,341 + 44,195), 278,284 placed (8 x 26,538 + 65,980) | Release 1.1, fourth release run |
| lane size | 25,000 instances | 25,037 at synthesis, 26,538 placed | Release 1.1, fourth release run |
| top size | 17,000 instances (plan) | 50,534 at synthesis, 44,195 without buffers and ties (bound 51,000 in that run), 65,980 placed | Release 1.1, fourth release run |
| lane outline and utilization | 58% | 69.9 x 99.4 um, 58.2% at floorplan, 61.5% routed | Release 1.1, fourth release run |
| lane timing, every mode and corner | not negative | setup +54.9 ps (func, SS), hold +0.3 ps (func, FF) | Release 1.1, fourth release run |
| tile timing, every mode and corner | not negative | setup +10.3 ps (func, SS), hold +6.1 ps (FF) | Release 1.1, fourth release run |
| flat timing, tile with its eight lanes | not negative | func setup +10.3 ps and hold +6.1 ps, shift setup +337.3 ps and hold +7.0 ps | Release 1.1, fourth release run |
| lane clock trees | core 250 ps share, rx and tx 350 ps and 80 ps skew | core_clk 208.2 ps inside the lane, skew 50.3 ps, rx 189.2 ps and 9.8 ps, tx 186.2 ps and 18.8 ps (SS) | Release 1.1, fourth release run |
| tile clock tree, core_clk over nine blocks | 100 ps skew, 600 ps insertion | 53.1 ps and 422.1 ps at SS, 46.2 ps and 284.0 ps at FF, trunk 202.1 to 212.6 ps (SS) | Release 1.1, fourth release run |
| clock slew and core_clk port skew | 60 ps at TT, 50 ps | tile 48.0 ps and 25.5 ps, lane 17.8 ps and 9.5 ps | Release 1.1, fourth release run |
| data slew | 320 ps | tile 244.4 ps, lane 271.2 ps (SS), no pin over | Release 1.1, fourth release run |
| power and IR drop | IR at most 2% at the tile, 1% in the lane, 3% summed | tile 167.4 mW, VDD 1.55%, VSS 1.34%, lane 12.22 mW, VDD 0.26%, VSS 0.28%, summed VDD 1.80%, VSS 1.61% (estimates) | Release 1.1, fourth release run |
| DRC, LVS, routing | clean | 0 router violations, DRC clean, LVS by tracing, both levels | Release 1.1, fourth release run |
| Gray buses | 700 ps a bit, 150 ps spread | 32 buses of the flat tile (`make handoff`), worst bit 174.5 ps, widest spread 31.2 ps (SS) | Release 1.1, fourth release run |
| SLVT share | at most 35% of instances | lane 17.9%, tile 6.2% | Release 1.1, fourth release run |
| tile die | near 4:1, lanes along the south edge, at most 108,000 um2 | 621.672 x 171.255 um (3.6:1), 106,464 um2 | Release 1.1, fourth release run |
| tile channels | at most 10 um | 8.01 um | Release 1.1, fourth release run |
| SRAM orientation | pins face their logic | 12 of 12 | Release 1.1, fourth release run |
| cfg_clk against core_clk at the pins | (integration) | from 35.7 ps before to 43.3 ps after core_clk over three corners (`make handoff`) | Release 1.1, fourth release run |

## Closed

- Specification, interface, integration notes and design review (`doc/`),
  and the reference model with 43 self-tests (`model/`).
- RTL of both levels, DEPTH = 8, frozen at `b8ad025`. A later RTL change
  needs a reason from a report, a review or a failing test, given in its
  commit.
- Tile bench with twelve runs, coverage and mutants above their bars.
- Both levels from RTL to GDS, each routed in detail once, with scan chains
  that `scripts/scan_shift.py` shifts through both final netlists.
- `make handoff` with 40 items, the project's checks with 15 planted faults
  and the flow's checks with 9, each fault seen to fail.

## Open

- Release 1.2 is not released: no clean `make signoff` of `4c78e18` or
  later has run in one piece. The ECO tile's sign-off under the release
  bars ran on the second release run's build with the check and final
  steps redone (run record Release 1.2, functional ECO).
- The ECO's first detailed-route attempt stops on `DRT-1231` at
  `u_bank0.read_hold[164]/SE`, a pin 34.9 um from the nearest new cell, in
  every run so far, and the second attempt clears its net and routes; why
  the router's first pass takes up a routed net so far from the change was
  not found.
- A clean `make signoff` of release 1.2 took 3 h 35 min on this machine
  kind, and release 1.1's part alone 3 h 18 min to the final tile on the
  slower machine of the first release run of 1.2, so five hours is not
  shown there.
- Tile setup is +10.3 ps against an aim of +15 ps (+8.3 ps on the ECO
  tile). The decoder's syndrome inputs read -2.8 ps as routed, and five
  swaps took them to +10.3 ps.
- The tree stage's hold margin of 20 ps costs area. The tile has 12,729 hold
  buffers from the tree stage and 901 from global route (13,630 in all), and
  8,841.5 um2 of cells against 8,540.6 um2 in the first two release runs of
  1.1. Of the 993.63 um2 that they take, 721.20 um2 (9,893 buffers) sit on
  scan links inside the top (run record Release 1.2).
- The lane's constraints take about 260 s to read at global route, mostly in
  the sign-off tool's `at_mean_arrival`.
- Nothing holds the cells on the SRAMs' pins. The farthest lies 169.9 um
  from its pin edge.
- Each SRAM is taken as 0.5 mW, since its model has no power, so power and
  IR drop are estimates.
- `lock` is not applicable in a clone without the locked limits' source
  beside it.
- tx_clk is timed at 1.3333 ns, which covers +25 ppm and not the +100 ppm of
  rx_clk.
- The bench runs every tx_clk at 750 MHz and measures no lock time. The
  tx_clk range in the interface and the lock bound in the specification rest
  on the RTL and on simulations of a copy of the bench that is not in the
  repository. No lock bound is derived away from 750 MHz.
- The first packet after a receive reset is always slipped, because the
  gearbox starts from a zero word, so a line that is aligned at the release
  takes the longest path to codeword lock (3,886 packets in those
  simulations, where the reference model takes 72).

## Use

The project needs the tools of this machine kind: OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest and NumPy, and the `signoff` command,
which is the project's sign-off. Only its `SIGNOFF PASS` is signed off.

| command | what it does |
|---|---|
| `make ci` | the test command, from model tests to an early sign-off |
| `make signoff` | both levels to GDS and their sign-off runs under the release bars, release 1.2's ECO with its sign-off run, the project's checks and `make handoff`, with a summary in `build/signoff/` |
| `make record` | sign-off runs that renew the rows of `runs/signoff.csv` |
| `make handoff` | the views, constraints and reports for chip integration, of the current release's tile and the lane, in `build/handoff/` |
| `make eco` | release 1.2's functional ECO (LOCK_LOST) on the routed tile of release 1.1, in `build/pcs_tile_lock_lost` |
| `make eco-scripts` | the project's checks on the ECO tile, with the lanes of release 1.1 |
| `make pcs_lane-place` | one level up to one stage (`synth` to `final`, and `abstract` and `views` for the lane) |
| `make scripts-signoff` | the project's checks on the built results |
| `make model` | regenerates `rtl/pcs_constants.svh` and `tests/cases/` |
| `signoff run signoff/pcs_tile.toml` | the whole sign-off of one level |

Build results go to `build/`, which is not committed. A flow stage is redone
only when the content of its inputs changes. Open items of the sign-off are
listed in `tb/pending`, which is empty.
