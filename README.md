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

![Lane after routing and its ECO](runs/img/pcs_lane_final.png)

## Status

The lane is signed off: its whole sign-off run on the routed lane gave
`SIGNOFF PASS pcs_lane` (run record Lane to GDS and sign-off). The tile is not
signed off: it is synthesized at full size, placed, has its clock trees and
its global route, and its first detailed route stopped on SRAM pin access (run
record Tile clock trees, global route and a first detailed route). No whole
sign-off run of the tile exists yet, so the tile has no GDS and the lane's
views have not yet been judged at the top.

RTL freeze is declared at commit `b8ad025`. From there on an RTL change needs
a reason from a report, a review or a failing test, written in its commit.

## Targets and results

Figures name the run record (in [runs/](runs/runs.rst)) and the commit of the
files that made them: lane and bench figures from `6f84e72` to `85fe4b8`
(files of the lane unchanged between them), and tile figures from `65f0c79`.
Later commits capped the ECO's hold repair, which the lane's run predates.

| target | specification | measured | run |
|---|---|---|---|
| receive throughput, 8 lanes | at least 1,190 packets per 1,000 cycles | 1,198.3 | Lane to GDS and sign-off |
| transmit throughput, 8 lanes | at least 4,750 dwords per 1,000 cycles | 4,800 | Lane to GDS and sign-off |
| receive latency, buffer read to port | at most 22 cycles | 22 on every lane | Lane to GDS and sign-off |
| SerDes-to-port delay | 25.3 to 26.4 ns | 25.334 to 26.336 ns | Lane to GDS and sign-off |
| coverage, lines and branches | 90% at each level | lane 100% and 98.8%, tile 100% and 99.5% | Coverage |
| mutants caught, all and control | 26 of 30, 14 of 20 | lane 28, 17; tile 26, 18 | Coverage |
| lane size | 25,000 instances | 25,037 cells at synthesis, 24,804 placed | Lane to GDS and sign-off |
| top size | 17,000 instances (plan) | 50,749 cells at synthesis | Tile clock trees |
| lane outline and utilization | 58% | 69.9 x 99.4 um, 58.2% at floorplan, 59.6% routed (60.0% with taps) | Lane to GDS and sign-off |
| lane timing, every mode and corner | not negative | setup +40.2 ps, hold +2.2 ps | Lane to GDS and sign-off |
| lane clock trees | core 250 ps share; rx, tx 350 ps and 80 ps skew | core 191.7 to 242.3 ps at global route; skew 49.4 ps at sign-off | Lane to GDS and sign-off |
| lane power and IR drop | IR at most 1% | 12.17 mW, 0.27% | Lane to GDS and sign-off |
| lane DRC, LVS, routing | clean | 0 router markers, DRC clean, LVS by tracing | Lane to GDS and sign-off |
| Gray buses | 700 ps a bit, 150 ps spread | worst bit 153.3 ps, spread 20.3 ps | Lane to GDS and sign-off |
| SLVT share | at most 35% of instances | lane 19.1%, tile 5.7% (placed) | Lane to GDS and sign-off |
| tile die | near 4:1, lanes along the south edge | 621.7 x 173.7 um (3.6:1), 107,975 um2 | Tile clock trees |
| tile clock tree, core_clk over nine blocks | 100 ps skew, 600 ps insertion | 50.4 ps, 438.0 ps at SS (placement parasitics) | Tile clock trees |
| cfg_clk against core_clk at the top | balanced | -2.5 ps at SS, -11.8 ps at FF | Tile clock trees |
| tile timing at global route | not negative | setup -2.5 ps, hold -4.7 ps (one endpoint), overflow 0 | Tile clock trees |
| tile routing, GDS, whole sign-off | clean | detailed route stops on SRAM pin access | Tile clock trees |

## Closed

- Specification, interface, integration notes and the design review table
  (`doc/`).
- Reference model with 43 self-tests, generated RTL constants and decoder case
  vectors (`model/`, `rtl/pcs_constants.svh`, `tests/cases/`).
- Full RTL of both levels (`rtl/`), DEPTH = 8, frozen at `b8ad025`.
- Tile testbench with twelve runs, coverage above 90% of lines and branches
  and mutants above the bars at both levels, all in the landing check.
- The lane from RTL to GDS with its views for the tile, and its whole
  sign-off run passing.
- Scan: four chains a lane and three in the top, stitched after placement with
  lockup latches between trees, shifted through every chain of the lane's
  final netlist by `scripts/scan_shift.py`.
- The project's own checks (`scripts/`), each seen to fail on its planted bad
  input (`make scripts-faults`), and `make signoff`.

## Open

- The tile's detailed route stops on SRAM pin access (DRT-0255): the SRAMs sit
  on the row grid with their 24 nm M4 pins 12 nm off the track grid. Then its
  ECO, GDS and whole sign-off run, and the project's checks on the routed
  tile (flat timing over the nine blocks, clock skew and insertion, the tile's
  scan chains, SLVT and channels).
- One hold miss at the tile's global route, `u_rs_decoder.input_syndrome[12]`
  at -4.7 ps, squeezed by about 60 ps of leaf skew on both sides; the tile's
  ECO adds no hold buffers yet, because an added cell sends the whole tile
  back through detailed routing.
- Three of the twelve SRAMs (`u_sram0` of banks 1 to 3) face away from the
  logic that the placer put beside them (`scripts/utilization.tcl` on the
  placed tile), while the flow's own check, which takes the bank's center,
  passes them.
- The top has 50,749 cells at synthesis against 17,000 planned, within 0.5%
  of the tile limits' bound of 51,000.
- The locked lane limits plan 50,000 cells, twice the 25,000 of the
  requirements; the design is sized to 25,000.
- Scan chains are not balanced (lane chains of 1,387, 1,386, 1,436 and 355
  flops) and the flow writes no chain-order file for a tester.
- The tile's trunk to the lane pins is about 215 ps at SS against the plan's
  250 ps, and its top registers at 399 to 438 ps against the plan's 500 ps.

## Use

The project needs the tools of this machine kind: OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest and NumPy, and the `signoff` command,
which is the project's sign-off. Only its `SIGNOFF PASS` is signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench, coverage and mutants at both levels, the lane through placement with its layout checks and planted faults, the tile's synthesis, and early sign-off of both levels |
| `make signoff` | both levels to GDS from the committed files, the whole sign-off run of the lane and then the tile, and the project's own checks with their planted faults; the outcome is in `build/signoff/summary.txt` |
| `make pcs_lane-place` | one level up to one stage (`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`; `abstract` and `views` for the lane's views) |
| `make scripts-signoff` | the project's own checks on the built results |
| `make model` | regenerates `rtl/pcs_constants.svh` and `tests/cases/` |
| `signoff run signoff/pcs_tile.toml` | the whole sign-off of a level |

Build results go to `build/`, which is not committed. Each flow stage saves a
database and is redone only when the content of its inputs changes. The open
items of the sign-off stand in `signoff/pending`.
