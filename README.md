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

Both levels are routed and have GDS, and both have a whole sign-off run in
both modes and every corner.

- The lane is signed off: `SIGNOFF PASS pcs_lane` (run records Lane to GDS and
  sign-off, and Tile to GDS and sign-off, where it was rebuilt from its ECO
  and passed again with the same figures).
- The tile is not signed off. Its first whole run ended `SIGNOFF FAIL
  pcs_tile` on four checks (run record Tile to GDS and sign-off): one of them,
  eleven read-data and 24 write-data AXI bits that the register map never
  uses, is now allowed with that reason, and the next whole run ended
  `SIGNOFF OPEN`; the other three stand in `signoff/pending` with their
  figures (shift hold -7.8 ps at four input-port endpoints, data
  slew over 320 ps on 108 pins at SS, clock slew up to 130.1 ps at TT and a
  core_clk port skew of 50.95 ps against 50 ps).
- `make signoff` ran on the warm build cache with the files of `f56d5ac`:
  lane `SIGNOFF PASS`, tile `SIGNOFF OPEN` (slack, clocks, electrical, each
  matched to its pending row), the project's checks pass but for the tile's
  SRAM orientation and flat shift hold at FF, and every planted fault fails
  its check. It has not been run from a clean checkout (about five hours of
  flow).

RTL freeze is declared at commit `b8ad025`. From there on an RTL change needs
a reason from a report, a review or a failing test, written in its commit.

## Targets and results

Figures name the run record (in [runs/](runs/runs.rst)) and the commit of the
files that made them: lane and bench figures from `6f4923a` (the lane rebuilt
from its ECO, same figures as its first pass at `6f84e72`), tile figures from
`22f1336` (detailed route with the files of `6f4923a`, ECO and final with
those of `22f1336`).

| target | specification | measured | run |
|---|---|---|---|
| receive throughput, 8 lanes | at least 1,190 packets per 1,000 cycles | 1,198.3 | Tile to GDS and sign-off |
| transmit throughput, 8 lanes | at least 4,750 dwords per 1,000 cycles | 4,800 | Tile to GDS and sign-off |
| receive latency, buffer read to port | at most 22 cycles | 22 on every lane | Tile to GDS and sign-off |
| SerDes-to-port delay | 25.3 to 26.4 ns | 25.334 to 26.336 ns | Tile to GDS and sign-off |
| coverage, lines and branches | 90% at each level | lane 100% and 98.8%, tile 100% and 99.5% | Coverage |
| mutants caught, all and control | 26 of 30, 14 of 20 | lane 28, 17; tile 26, 18 | Coverage |
| lane size | 25,000 instances | 25,037 cells at synthesis, 24,804 placed | Lane to GDS and sign-off |
| top size | 17,000 instances (plan) | 50,534 cells at synthesis, 44,195 without buffers and ties (bound 51,000) | Tile to GDS and sign-off |
| lane outline and utilization | 58% | 69.9 x 99.4 um, 58.2% at floorplan, 59.6% routed (60.0% with taps) | Lane to GDS and sign-off |
| lane timing, every mode and corner | not negative | setup +40.2 ps, hold +2.2 ps | Lane to GDS and sign-off |
| tile timing, every mode and corner | not negative | setup +11.9 ps, hold -7.8 ps (4 endpoints, shift, FF) | Tile to GDS and sign-off |
| flat timing, tile with its eight lanes | not negative | func: setup +11.9 ps, hold +0.3 ps; shift: hold -13.6 ps at FF | Tile to GDS and sign-off |
| lane clock trees | core 250 ps share; rx, tx 350 ps and 80 ps skew | core 191.7 to 242.3 ps at global route; skew 49.4 ps at sign-off | Lane to GDS and sign-off |
| tile clock tree, core_clk over nine blocks | 100 ps skew, 600 ps insertion | 94.6 ps, 481.4 ps at SS; rx and tx in the tile at most 188.3 ps and 18.9 ps from the lane pins | Tile to GDS and sign-off |
| clock slew and core_clk port skew | 60 ps at TT; 50 ps | 130.1 ps on 92 pins; 50.95 ps at SS | Tile to GDS and sign-off |
| data slew | 320 ps | 408.7 ps, 108 pins over at SS | Tile to GDS and sign-off |
| power and IR drop | IR at most 2% at the tile, 1% in the lane | tile 165.99 mW, VDD 1.89%; lane 12.17 mW, 0.27% | Tile to GDS and sign-off |
| DRC, LVS, routing | clean | both levels: 0 router markers, DRC clean, LVS by tracing | Tile to GDS and sign-off |
| Gray buses | 700 ps a bit, 150 ps spread | worst bit 153.3 ps, spread 20.3 ps | Lane to GDS and sign-off |
| SLVT share | at most 35% of instances | lane 19.1%, tile 7.1% | Tile to GDS and sign-off |
| tile die | near 4:1, lanes along the south edge | 621.672 x 173.415 um (3.6:1), 107,810 um2, 208,195 instances with fill | Tile to GDS and sign-off |
| tile channels | at most 10 um | 8.01 um | Tile to GDS and sign-off |

## Closed

- Specification, interface, integration notes and the design review table
  (`doc/`).
- Reference model with 43 self-tests, generated RTL constants and decoder case
  vectors (`model/`, `rtl/pcs_constants.svh`, `tests/cases/`).
- Full RTL of both levels (`rtl/`), DEPTH = 8, frozen at `b8ad025`.
- Tile testbench with twelve runs, coverage above 90% of lines and branches
  and mutants above the bars at both levels, all in the landing check.
- Both levels from RTL to GDS, with the lane's views for the tile, and a whole
  sign-off run of each; the lane's passes.
- Scan: four chains a lane and three in the top, stitched after placement with
  lockup latches between trees, shifted through every chain of both levels'
  final netlists by `scripts/scan_shift.py`, which also writes each level's
  chain order for test (`build/LEVEL/scan_chains.txt`). The lane's two core
  chains are balanced (1,387 and 1,386 flops); the rx and tx chains (1,436 and
  355) and the top's cfg chain (72) are each one clock tree, as the chains
  must be, so they cannot be balanced against the others.
- The project's own checks (`scripts/`), each seen to fail on its planted bad
  input (`make scripts-faults`), and `make signoff`.

## Open

- The tile's sign-off misses in `signoff/pending`: shift hold at the
  `ltx_data` input ports (-7.8 ps), data slew (108 pins at SS), clock slew
  (92 pins at TT) and core_clk port skew (50.95 ps). The tree stage's leaf
  balancing moves late registers onto earlier leaves with no cap on a leaf's
  pins and left leaves of up to 108 pins; the tile's ECO repairs hold but not
  design rules; its full reroute after hold repair moves port paths by up to
  12.8 ps. A design-rule step tried in the ECO was left out, and a trial with
  a cap on the leaf balancing cleared the clock slew and port skew but not the
  data slew or the port hold (both in the run record; neither is in the
  committed flow).
- Flat timing across the tile and its lanes misses shift hold at FF by
  13.6 ps (36 endpoints), on the same input-port paths.
- Three of the twelve SRAMs (`u_sram0` of banks 1 to 3) face away from the
  logic that the placer put beside them (`scripts/utilization.tcl` on the
  final tile), while the flow's own check, which takes the bank's center,
  passes them.
- `make signoff` from a clean checkout has not been run.
- The locked limits plan 50,000 lane cells and 34,000 top cells, twice the
  requirements' 25,000 and 17,000; the design is sized to the requirements
  for the lane, and the top has 44,195 cells without buffers and ties.
- The tile's trunk to the lane pins is about 215 ps at SS against the plan's
  250 ps.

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
