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
both modes and every corner. Figures below come from the files of `5df4dd5`
unless a row names another run.

- The lane is signed off: `SIGNOFF PASS pcs_lane: 28 passed`, with the locked
  limits that now include the die area (run record Tile closure; the lane was
  not rebuilt, its results are those of `6f4923a`).
- The tile is not signed off. The closure run rebuilt it from its floorplan
  and closed four classes of the first pass: clock slew, core_clk port skew,
  data slew and shift hold now pass, and every SRAM faces its logic (run
  record Tile closure). Its whole run ended `SIGNOFF FAIL pcs_tile` on one true
  miss, func setup at SS of -17.9 ps at one transmit port path, and on four
  pending rows that nothing failed under any more; those rows are removed, as
  is the project's SRAM row, so `signoff/pending` holds the setup miss and the
  matching flat-timing miss.
- `make signoff` was not run as one command on these files. Its parts ran on
  the warm build cache: the lane's and the tile's whole runs, the project's
  checks (all pass but flat timing, func setup -26.3 ps at SS), every planted
  fault, and `make handoff` (37 of 37 items). It has never been run from a
  clean checkout (about five hours of flow).

RTL freeze is declared at commit `b8ad025`. From there on an RTL change needs
a reason from a report, a review or a failing test, written in its commit.

## Targets and results

Figures name the run record (in [runs/](runs/runs.rst)) and the commit of the
files that made them: lane and bench figures from `6f4923a` (the lane rebuilt
from its ECO, same figures as its first pass at `6f84e72`), tile figures from
the closure run with the files of `5df4dd5`.

| target | specification | measured | run |
|---|---|---|---|
| receive throughput, 8 lanes | at least 1,190 packets per 1,000 cycles | 1,198.3 | Tile to GDS and sign-off |
| transmit throughput, 8 lanes | at least 4,750 dwords per 1,000 cycles | 4,800 | Tile to GDS and sign-off |
| receive latency, buffer read to port | at most 22 cycles | 22 on every lane at +100 ppm, 0, -2,400 ppm and the spread-spectrum sweep, no buffer overflow or underflow (RTL runs) | Tile closure (`make handoff`) |
| SerDes-to-port delay | 25.3 to 26.4 ns | 25.334 to 26.336 ns | Tile to GDS and sign-off |
| coverage, lines and branches | 90% at each level | lane 100% and 98.8%, tile 100% and 99.5% | Coverage |
| mutants caught, all and control | 26 of 30, 14 of 20 | lane 28, 17; tile 26, 18 | Coverage |
| lane size | 25,000 instances | 25,037 cells at synthesis, 24,804 placed | Lane to GDS and sign-off |
| top size | 17,000 instances (plan) | 50,534 cells at synthesis, 44,195 without buffers and ties (bound 51,000), 58,125 placed | Tile closure |
| whole tile, placed instances | about 217,000 | 8 x 24,804 + 58,125 + 12 SRAMs = 256,569 cells, fill and taps excluded (8 x 1,082 + 3,800 taps more) | Tile closure |
| lane outline and utilization | 58% | 69.9 x 99.4 um, 58.2% at floorplan, 59.6% routed (60.0% with taps) | Lane to GDS and sign-off |
| lane timing, every mode and corner | not negative | setup +40.2 ps, hold +2.2 ps | Lane to GDS and sign-off |
| tile timing, every mode and corner | not negative | setup -17.9 ps (1 endpoint, func, SS), hold +2.2 ps | Tile closure |
| flat timing, tile with its eight lanes | not negative | func: setup -26.3 ps at SS (2 endpoints), hold +2.2 ps; shift: setup +339.2 ps, hold +2.2 ps | Tile closure |
| lane clock trees | core 250 ps share; rx, tx 350 ps and 80 ps skew | core 191.7 to 242.3 ps at global route; skew 49.4 ps at sign-off | Lane to GDS and sign-off |
| tile clock tree, core_clk over nine blocks | 100 ps skew, 600 ps insertion | 68.0 ps and 467.7 ps at SS, 61.3 ps and 317.5 ps at FF | Tile closure |
| clock slew and core_clk port skew | 60 ps at TT; 50 ps | 49.2 ps; 41.3 ps at SS | Tile closure |
| data slew | 320 ps | 208.7 ps at SS, none over | Tile closure |
| power and IR drop | IR at most 2% at the tile, 1% in the lane, 3% summed | tile 166.62 mW, VDD 1.89% and VSS 1.34%; lane 12.17 mW, 0.27%; summed 2.16% | Tile closure |
| DRC, LVS, routing | clean | both levels: 0 router markers, DRC clean, LVS by tracing | Tile closure |
| Gray buses | 700 ps a bit, 150 ps spread | all 32 buses in the flat tile: worst bit 153.3 ps, spread 20.3 ps at SS | Tile closure (`make handoff`) |
| SLVT share | at most 35% of instances | lane 19.1%, tile 7.2% | Tile closure |
| tile die | near 4:1, lanes along the south edge; at most 108,000 um2 | 621.672 x 171.255 um (3.6:1), 106,464 um2 | Tile closure |
| tile channels | at most 10 um | 8.01 um | Tile closure |
| SRAM orientation | pins face their logic | 12 of 12 | Tile closure |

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
- Tile closure of clock slew and port skew (a 24-pin cap on the tree stage's
  leaf balancing), data slew (repeaters at most 170 um apart and design-rule
  repair on global-route parasitics at half the slew limit), shift hold at
  the transmit ports, and SRAM orientation under one per-SRAM rule in both
  checks (run record Tile closure).
- `make handoff`: both levels' GDS, LEF abstracts, Liberty at three corners,
  netlists and SPEF, constraints per mode and corner with the clock arrival
  resolved to numbers, the tile's pin order against the specification, the
  Gray buses of all eight lanes from the flat design, the receive latency and
  elastic buffers per lane and offset, and a manifest; each of its checks is
  seen to fail on a planted bad input (`make handoff-faults`).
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

- Tile setup: -17.9 ps at SS on one functional path, `ltx_valid5` to
  `u_tx_relay5.skid_payload[2]`, and -26.3 ps on the same path in the flat
  timing of the tile with its lanes. The ECO's shift-mode hold repair gives
  the transmit ports 15 ps of extra margin and put two hold buffers on that
  port, and the shift-mode session cannot see func setup. It stands in
  `signoff/pending` up to `8fa1222`. In the commits after `ff88539` the ECO
  gives the extra margin to the data ports alone; on the extracted routed tile
  that ECO's repairs leave func setup at +13.3 ps, but its reroute and a
  sign-off run were not finished (run record Tile closure). The pending list
  is empty from the commit that starts the release run on, so that this ECO
  is judged there: a miss of that run is a failure, not a pending item.
- The placement regions that the floorplan makes (the cells on each SRAM's
  pins, and each transmit relay's lane-side registers above its lane) are not
  honoured by the flow's global placement. The SRAMs face their logic because
  every bank's logic lies west of it, not because of the regions.
- The installed router routes the whole tile again after any ECO; it has no
  incremental mode for the changed nets.
- The tile's figures rest on the lane's views from its tree stage for
  placement and routing; the routed lane's abstract has its blockage 11 nm
  further west, which no check flags.
- Release 1.0 and the clean `make signoff` run that it needs have not been
  made.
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
| `make signoff` | both levels to GDS from the committed files (the lane's routing and sign-off runs beside the tile's stages up to detailed routing), for each level a whole sign-off run that renews its rows of `runs/signoff.csv` and a run under the release bars (`--release`, in `build/signoff/release/`), the project's own checks with their planted faults, and `make handoff`; the outcome is in `build/signoff/summary.txt`, with the rows of the record that moved |
| `make handoff` | the views, constraints, pin order and reports for chip integration, in `build/handoff/` with a manifest |
| `make pcs_lane-place` | one level up to one stage (`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`; `abstract` and `views` for the lane's views) |
| `make scripts-signoff` | the project's own checks on the built results |
| `make model` | regenerates `rtl/pcs_constants.svh` and `tests/cases/` |
| `signoff run signoff/pcs_tile.toml` | the whole sign-off of a level |

Build results go to `build/`, which is not committed. Each flow stage saves a
database and is redone only when the content of its inputs changes. The open
items of the sign-off stand in `signoff/pending`.
