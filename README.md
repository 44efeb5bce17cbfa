# Sauger-FPU

Sauger-FPU is the floating-point execution cluster of one core of a 96-core server processor,
built for ASAP7 at 900 MHz. It has four pipes (FMA0, FMA1, ADD0, ADD1), each eight binary32 lanes
wide and each accepting one operation in every cycle, with the four IEEE 754 rounding modes, the
five flags and subnormals in hardware. It is eight copies of one hardened lane tile
(`sauger_tile`, two FMA lanes and two add lanes) under a top (`sauger_fpu`) that holds the operand
feeders, issue and result-bus control, a 64-entry load-data buffer on four SRAM macros and an
AHB-Lite register block for the gating policy and activity counters.

![The routed top (R08): eight tiles (grey) in two rows around the feeder spine, memories (yellow), spine cells (blue), flops (red) and clock cells (green)](runs/top_routed.png)

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, and the
review of the plan is `doc/design_review.rst`.

## Status

The design is **not signed off**. Both levels are routed and finished to GDS, and each has a
whole sign-off run (R08). The tile's is OPEN: every check passes but the control mutants
(R04b, repeated with the same figures in R08 and recorded in `runs/signoff.csv`). The top's
run ends in SIGNOFF FAIL, with 23 checks passed (DRC, mutants, coverage, gate-level simulation,
equivalence and crossings among them) and five failed: the top misses setup by 58.2 ps on the late issue ports, hold by
17.3 ps on the load ports into a macro (an estimate, the macro's views being typical only),
clock skew at the ports and clock slew below the lane clock gates, 18 slew limits, the VSS drop
bar at the east macro (3.24% against 2%), and LVS finds the tiles' tied flag outputs joined
inside each tile. Every miss now stands in `signoff/pending` with its figure; the rows were
written while the run went on, so that run still counted them as failures (R08). Each figure below names
the run that made it, and each run record names its commit.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 1111 ps at SS, 5% OCV, 35 ps uncertainty; hold at FF | signed off: setup +13.0 ps, hold +5.75 ps | R04b |
| Core clock, top | same | sign-off, routed: setup -58.2 ps (989 endpoints, the late issue ports), hold -17.3 ps at FF into a macro's write pins (estimate); pending | R08 |
| Tile and spine clock | within 30 ps at SS | tile registers 26.0 ps after the spine's at SS (19.6 ps at FF), mean arrivals on the routed parasitics | R08, `make flat-timing` |
| Placed cells | about 210,000 | 233,634 routed: 8 x 25,261 tile cells and 31,546 top cells | R04b, R08 |
| Tile cells | about 24,000 placed | 25,261 routed (24,106 at placement) | R04b |
| Top own cells | about 18,000 placed (limit 36,000) | 31,546 routed (31,316 at the clock tree, with 4,147 port buffers) | R07, R08 |
| Tile starting utilization | 62% | 61.95% | R01 |
| Tile outline | 2:1, pins on one long edge | 102.384 x 50.760 um, all pins north on M5 | R01 |
| Top outline | about 3:1 | 425.520 x 146.340 um (2.91:1) | R05 |
| Channels between tiles | at most 10 um | 3.888 um | `scripts/check_floorplan_top.tcl` |
| Sustained throughput | 4.0 results per cycle | 4.0 (`FIGURE results_per_cycle`) | sign-off bench, workload run |
| Latency | FMA 5, add 3, accumulation spacing 2 | checked cycle-exactly by the bench | sign-off bench |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 100% and 97.9% | sign-off coverage, R04b and `8a82334` |
| Flops behind clock gates | at least 92% | 98.96% (tile 99.30%) | `scripts/check_targets.py`, synthesized netlists |
| SLVT share | at most 35% | tile 0.1%, top 6.4% (2,030 of 31,546), both routed | R04b, R08 |
| Idle power | at most 15% of full load | 6.68% (estimate): 6.26 of 93.70 mW | `scripts/power_activity.sh` on both routed netlists with their SPEF (R08) |
| Scalar power | at most 30% of full load | 15.7% (estimate): 14.74 of 93.70 mW | same |
| Static IR drop | 3% per rail (top 2%, tile 1%) | tile 0.26%; top VSS 3.24% at the east macro (pending), VDD within the bar | R04b, R08 |
| Scan | full scan, chains by location | tile 1 chain of 1,714; top 9 chains of 2,035 to 2,432 (core) and 59 (hclk), 17,533 flops; every chain shifts in simulation of the finished top | R04b, R08, `scripts/check_scan.sh` |

Figures on placement parasitics are estimates, and so is any figure that rests on the SRAM
macro's typical-only timing view. The power figures come from gate-level simulation of the
bench's idle, scalar and workload runs on the routed tile and the routed top, each with its own
SPEF (R08). They are at SS and leave out the macros (19.9 mW in every run), whose view is typical
only, so they are estimates. The top's clock-tree netlist with pin capacitance alone had given
6.55% and 15.8% (R07), and the synthesis netlists 4.95% and 14.2%. Verilator 5.046 builds the
laid-out netlists only with `-fno-gate`: with its gate optimization it stops with an internal
fault. The figures of this table come from commit `f0fe7ad` (R08) unless their run says
otherwise.

## RTL freeze

The RTL is frozen at commit `c06a996`, the last one that changed `rtl/`. The runs of this pass
called for no RTL change: the top's misses at the clock tree are the late issue selects and
lane-gate enables, which the flow works on (R05). From freeze on, CI also runs coverage.

The tile's scan-mapped cell area from synthesis is 3,096.2 um2 (1,714 SDFHx1 flops). With taps
and clock gates at 62% starting utilization it gives the tile outline of 102.384 x 50.760 um
(die 5,197.0 um2, core 5,032.8 um2, 61.95% at the floorplan), and the top's outline of
425.520 x 146.340 um (die 62,270.6 um2) follows from four tile columns with 3.888 um channels and
a 40.5 um spine. These outlines are ready to join the limits.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | The self-checking top-level testbench and its reference arithmetic |
| `model/` | Bit-exact Python reference model and its tests |
| `tests/cases/` | FP vectors that the project writes, and their generator |
| `tests/unit/` | Unit benches of the lanes, the buffer, the register block and a top smoke test |
| `tests/models/` | Simulation models of the SRAM macro, the clock gate and the scan flop |
| `tests/reset/` | The four-state reset bench |
| `tests/scan/` | The scan shift simulation's chain tracer and cell models |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and each level's settings and hooks |
| `scripts/` | The project's own checks that the sign-off command does not make, and the test driver |
| `signoff/` | Sign-off configurations, the specification's locked limits and the pending list |
| `runs/` | Table of runs, a record of each run that decided something, and `signoff.csv` |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and Yosys with
`read_slang`, OpenROAD and OpenSTA (`sta`), Verilator 5, Icarus Verilog, KLayout, Python 3 with
pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
`.ci/run` installs pytest.

## Building

    make finish-sauger_tile           tile: synthesis to GDS (stages 1_synth to 7_finish)
    make views-sauger_tile            tile abstract, Liberty a corner and clock insertion for the top
    make finish-sauger_fpu            top to GDS, with the tile's views and layout
    make eco-sauger_fpu               top: delay cells before the hold misses on the routed database
                                      (on demand; TOP_FINISH_SOURCE=6_eco finishes from it)
    make views-sauger_fpu             top abstract and Liberty
    make check-scan-sauger_fpu        shift through all nine chains of the finished top
    make flat-timing                  flat timing of the top with every tile inside
    make power-sources                the top's bump feed points for sign-off (after a grid change)

Each stage writes a checkpoint under `build/LEVEL/` and reruns only when the content of its
inputs changes. `THREADS` sets the thread count (default 4), and `VIEW_SOURCE` the tile
checkpoint that its views are written from (default `7_finish`). Sign-off is
`signoff run signoff/sauger_tile.toml` and `signoff run signoff/sauger_fpu.toml`.

## Testing

The test command is

    make test

It runs the reference model's tests, the unit benches, the four-state reset simulation,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile through its clock
tree with its floorplan check, cell targets and a shift through its scan chain, the top through
placement with its floorplan check and power feed points, and `signoff run --early` on both
placed levels, then prints a pass and fail count. It took 41 minutes on 8 threads in a clean clone with an empty HOME (commit `b9800cd`, beside other runs): 19 steps passed, 0 failed. The top's smoke bench
(`tests/unit/run_fpu_smoke.sh`) is left out for time; the sign-off bench covers the top.

## Open items

- `signoff/pending` lists what the sign-off command finds unmet, with figures: at the tile the
  control mutants (13 of 20 caught, bar 14; the seven survivors are stage clock-gate enables); at
  the top setup (-58.2 ps, the late issue ports), hold (-17.3 ps at FF into a macro's write pins,
  estimate; -0.07 ps at TT on one operand register), port clock skew (97.3 ps at SS against
  55.6), clock slew below the lane clock gates (83.9 ps at TT against 60), 18 signal slews over
  320 ps, the VSS drop at the east macro (3.24% against 2%) and the tiles' tied flag outputs
  that LVS reads as shorts (R08).
- The top's setup misses are the late issue ports into the operand registers, as at every stage
  since R02. Repair on the global routes reached -26.4 ps, the extracted routes read -83.1 ps at
  the flow's report, and setup repair on the routed database reached only -69.8 ps before it
  stopped (RSZ-0074). They need room at placement (the issue decode and the operand selects
  nearer the ports, or the select fan-out split earlier), not repair after routing.
- The ECO stage (`make eco-sauger_fpu`) puts delay cells before the hold misses on the routed
  database (22 cells in R08), but its router then visits the whole top in its first three
  iterations, about an hour, so the top finishes from its routing and the ECO runs on demand.
- The top's own cell count (31,546 routed) is far above the plan's 18,000; port buffers (4,147)
  are an eighth of it.
- Weaknesses found and not yet covered: no run raises `test_mode`; bypass stage 2 is untested at
  depth 1; the counter wrap is not simulated; the four-state check covers power-up only; a
  randomly delayed synchronizer capture is not simulated; at the top, mutants of the reset term
  in an issue-control gate enable and of the core reset in the buffer read valid survive (the
  mutant bars are met).
- Own checks (`scripts/`) and how each was seen to fail: `check_scan.sh` (a rewired SI, a tied
  SE, a falling-edge flop, a missing file, a time-out), `flat_timing.sh` (a tightened clock, a
  missing SPEF, a black box, a time-out), `check_floorplan_top.tcl` (a memory turned to MY, moved
  pins, a tile turned to R0), `check_reset_x.sh`, `check_targets.py` and the power scripts, as
  recorded in earlier runs; `drc_summary.py` (a missing, an empty and an unreadable report) and
  the GDS stream's own checks in `flow/stream.py` (a missing LEF, the tile's layout left out) in
  R08.
