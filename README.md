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

![Tile after placement: eight lanes along the south edge, the top strip above](runs/img/pcs_tile_place.png)

The design is not signed off. Both levels are synthesized at full size and
placed, and the lane has its clock trees and global route. Detailed routing,
the tile's clock tree and the sign-off run are open.

## Targets and results

Figures are from commit `c26f423` (placement, synthesis), `1c75565`
(testbench and mutants) and `58a9168` (lane clock tree and global route), in
the runs named.

| target | specification | measured | run |
|---|---|---|---|
| receive throughput, 8 lanes | at least 1,190 packets per 1,000 cycles | 1,198.3 | Bench and mutants |
| transmit throughput, 8 lanes | at least 4,750 dwords per 1,000 cycles | 4,800 | Bench and mutants |
| receive latency, buffer read to port | at most 22 cycles | 22 on every lane | Bench and mutants |
| SerDes-to-port delay | 25.3 to 26.4 ns (specification) | 25.334 to 26.336 ns | Bench and mutants |
| far end +100 to -2,400 ppm with spread spectrum | no overflow, underflow or loss | met | Bench and mutants |
| mutants caught, all and control | 26 of 30, 14 of 20 | lane 27, 17; tile 26, 18 | Bench and mutants |
| lane size | 25,000 instances | 25,037 cells at synthesis, 24,395 placed | First synthesis |
| top size | 17,000 instances (plan) | 50,240 cells at synthesis | First synthesis |
| lane utilization | 58% | 58.2% at floorplan, 57% placed | First placement |
| die | near 4:1, lanes along the south edge | 621.7 x 172.9 um (3.6:1) | First placement |
| setup at SS, core_clk 1.0 GHz (ideal clocks) | slack not negative | lane +96 ps, tile +19 ps | First placement |
| hold at FF (before the clock tree) | slack not negative | lane -21.6 ps, tile +4.3 ps | First placement |
| SLVT share | at most 35% of instances | lane 17.7%, tile 5.7% (placed) | First placement |
| clock skew and insertion | 100 ps and 600 ps core over nine blocks; 80 and 350 ps rx, tx | lane alone: rx 48 ps, 262 ps; tx 51 ps, 260 ps; core 54 ps, 258 ps (plan's lane share 250 ps); tile not built | Lane clock tree and global route |
| lane after the tree and global route | setup and hold not negative, overflow 0 | func setup +15.6 ps, hold +9.0 ps, overflow 0; shift hold -12.7 ps | Lane clock tree and global route |
| Gray buses | 700 ps a bit, 150 ps spread | not measured, no routing yet | |
| IR drop | 2% tile, 1% lane | not measured | |
| DRC and LVS | kit deck clean | not run | |

The run records are in [runs/](runs/runs.rst).

## Closed

- Specification, interface, integration notes and the design review table
  (`doc/`).
- Reference model with 43 self-tests, generated RTL constants and decoder case
  vectors (`model/`, `rtl/pcs_constants.svh`, `tests/cases/`).
- Full RTL of both levels (`rtl/`), DEPTH = 8.
- Tile testbench with twelve runs, passing under `signoff run --only
  lock,design,bench` at both levels, with mutants above the bars at both
  levels (`tb/`).
- Constraints for both levels and modes (`constraints/`), and the flow
  through placement at both levels (`flow/`), with the early sign-off of both
  levels' constraints.

## Open

- The tile's clock tree, detailed routing of both levels (a trial on the lane
  left 3,472 violations in its second iteration when stopped), GDS, views from
  routed databases and the whole sign-off run at both levels.
- Shift-mode hold in the lane (-12.7 ps at the fast corner): the flow repairs
  hold in the functional mode only.
- The lane's core_clk insertion is 8 to 19 ps over the plan's 250 ps share.
- The top has 50,240 cells at synthesis against 17,000 planned, within 2% of
  the tile limits' bound of 51,000.
- The lane limits plan 50,000 cells, twice the 25,000 of the requirements; the
  design is sized to 25,000.
- Scan chains are stitched but not balanced or simulated; gate-level
  simulation and coverage are not run yet.
- The project's own sign-off scripts (`scripts/`, `make scripts-signoff`) wait
  for routed results. On the placed databases, three of the twelve SRAMs face
  away from the logic that the placer put beside them (the flow's own check,
  which takes the bank's center, passes them), and flat functional timing on
  placement estimates misses by 222.9 ps on `scan_out[29]`, lane 7's chain to
  the west-end scan pins, which functional mode times with a 500 ps budget.
- Pre-tree hold is not repaired (lane -21.6 ps at the fast corner).

## Use

The project needs the tools of this machine kind: OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus
Verilog, Python 3 with pytest and NumPy, and the `signoff` command, which is
the project's sign-off. Only its `SIGNOFF PASS` is signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench and mutants at both levels, the lane through placement with its layout checks and planted faults, the tile's synthesis, and early sign-off of both levels |
| `make place LEVEL=pcs_lane` | synthesis, floorplan and placement of the lane (`pcs_tile` for the tile) |
| `make model` | regenerates `rtl/pcs_constants.svh` and `tests/cases/` |
| `signoff run signoff/pcs_tile.toml` | the whole sign-off of a level |

Build results go to `build/`, which is not committed. Each flow stage saves a
database and is redone only when the content of its inputs changes.
