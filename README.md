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

Release 1.0 is signed off. One `make signoff` from a clean checkout and an
empty build folder rebuilt both levels to GDS with their ECOs and ended
`SIGNOFF PASS pcs_lane` and `SIGNOFF PASS pcs_tile`, under the release bars
(`--release`) too, and every project check passed (run record Release 1.0).
Its figures come from the files of `82ef350`. The run started at `8b390fa`
and its checkout was moved to `82ef350` while the tile was being routed; that
commit changes only the flat-timing check and its planted fault, which no
flow stage or sign-off run reads, and the flat-timing check ran after the
move.

The release was repeated on a second machine of the same kind, from a clean
clone of `fd26d53` with an empty build folder (run record Release 1.0,
repeated on a second machine). It rebuilt both levels to GDS with the same
ECO and the same final file sizes, the lane passed both its sign-off runs
with the release's figures, and the project's checks on its databases gave
the release's figures. The flow ran 22 to 64% slower there, so that run was
stopped during the tile's recording sign-off run, before its verdict.

`signoff/pending` is empty. Setup has little margin on the transmit port
paths of the tile (+3.2 ps at SS), and hold at FF is +2.7 ps in the tile and
+2.2 ps in the lane.

RTL freeze is declared at commit `b8ad025`. From there on an RTL change needs
a reason from a report, a review or a failing test, written in its commit.

## Targets and results

Figures are from the release run (run record Release 1.0) unless a row names
another run record in [runs/](runs/runs.rst).

| target | specification | measured | run |
|---|---|---|---|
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
  input (`make scripts-faults`, 14 planted faults; the fourteenth, added after
  the release at `19875ff`, inverts the tile's trunk where it drives a lane's
  clock pin), and the flow's own checks with their planted
  faults (`make flow-faults`, 8 of 8).

## Open

- The margins are thin: tile setup +3.2 ps at SS on the transmit port path
  from `ltx_valid3` to `u_tx_relay3`, where the route took 10 ps of what the
  ECO's repair left, and hold +2.7 ps at FF in the tile and +2.2 ps in the
  lane.
- The placement regions that the floorplan makes (the cells on each SRAM's
  pins, and each transmit relay's lane-side registers above its lane) are not
  honoured by the flow's global placement. The SRAMs face their logic because
  every bank's logic lies west of it, not because of the regions.
- The installed router routes the whole tile again after any ECO; it has no
  incremental mode for the changed nets, so an ECO costs a full detailed
  route (about 50 minutes at eight threads).
- The tile was placed and routed against the lane's views from its tree
  stage; the routed lane's abstract has its blockage 11 nm further west,
  which no check flags. The tile's ECO and sign-off use the routed lane's
  views.
- In the release run's checkout there is no copy of the locked limits' source
  to compare with, so its `lock` check is not applicable there; the lock
  check passes in the development checkout.
- The repeat of the release on a second machine did not reach the tile's
  sign-off verdict, its run under the release bars or `make handoff` before
  it was stopped; Release 1.0's own run stands for them.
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
| `make signoff` | both levels to GDS from the committed files (the lane's routing and sign-off runs beside the tile's stages up to detailed routing), for each level a whole sign-off run that renews its rows of `runs/signoff.csv` and a run under the release bars (`--release`, in `build/signoff/release/`), the project's own checks with their planted faults, and `make handoff`; the outcome is in `build/signoff/summary.txt`, with the rows of the record that moved |
| `make handoff` | the views, constraints, pin order and reports for chip integration, in `build/handoff/` with a manifest |
| `make pcs_lane-place` | one level up to one stage (`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`; `abstract` and `views` for the lane's views) |
| `make scripts-signoff` | the project's own checks on the built results |
| `make model` | regenerates `rtl/pcs_constants.svh` and `tests/cases/` |
| `signoff run signoff/pcs_tile.toml` | the whole sign-off of a level |

Build results go to `build/`, which is not committed. Each flow stage saves a
database and is redone only when the content of its inputs changes. The open
items of the sign-off stand in `signoff/pending`.
