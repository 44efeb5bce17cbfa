# Sauger-FPU

Sauger-FPU is the floating-point execution cluster of one core of a 96-core server processor,
built for ASAP7 at 900 MHz. It has four pipes (FMA0, FMA1, ADD0, ADD1), each eight binary32 lanes
wide and each accepting one operation in every cycle, with the four IEEE 754 rounding modes, the
five flags and subnormals in hardware. It is eight copies of one hardened lane tile
(`sauger_tile`, two FMA lanes and two add lanes) under a top (`sauger_fpu`) that holds the operand
feeders, issue and result-bus control, a 64-entry load-data buffer on four SRAM macros and an
AHB-Lite register block for the gating policy and activity counters.

![Placed lane tile: logic blue, scan flops red, clock gates green](runs/tile_place.png)

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, and the
review of the plan is `doc/design_review.rst`.

## Status

The design is **not signed off**. The RTL, the reference model and the testbench are complete
at full size, and both levels are placed at 1111 ps. Clock trees, routing and sign-off of the
top are still to come. The placement figures come from commit `a69fee4` (R01 was placed from
the same RTL and tile scripts at `ab430a9`), the bench figures from `4ecf9c1`, and
`runs/index.rst` lists the runs.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 1111 ps at SS, 5% OCV, 35 ps uncertainty | signed-off setup +13.0 ps, hold +5.8 ps at FF | R04 |
| Core clock, top (own cells) | same | placed WNS -13.3 ps, TNS -830 ps | R02 |
| Tile cells | about 24,000 placed | 24,106 placed (25,209 synthesized) | R01 |
| Top own cells | about 18,000 placed | 23,566 placed at depth 1, 36,057 at depth 2 | R02, R03 |
| Tile starting utilization | 62% | 61.95% | R01 |
| Tile outline | 2:1, pins on one long edge | 102.384 x 50.760 um, all pins north on M5 | R01 |
| Sustained throughput | 4.0 results per cycle | 4.0 (`FIGURE results_per_cycle`) | signoff bench, workload run |
| Latency | FMA 5, add 3, accumulation spacing 2 | checked cycle-exactly by the bench | signoff bench |
| Flops behind clock gates | at least 92% | 98.96% (tile 99.30%) | `scripts/check_targets.py` on the synthesized netlists |
| SLVT share | at most 35% | 0% placed tile | `scripts/check_targets.py` |
| Idle power | at most 15% of full load | 4.95% (estimate) | `scripts/power_ratios.tcl`, synthesis netlists |
| Scalar power | at most 30% of full load | 14.2% (estimate) | `scripts/power_ratios.tcl`, synthesis netlists |
| Static IR drop | 3% per rail (top 2%, tile 1%) | tile 0.26%; top not measured | R04 |
| Channels between tiles | at most 10 um | 3.888 um | top floorplan |

The power ratios come from synthesis netlists without a clock tree or parasitics, at SS, and
are estimates. The SRAM macro has a typical view only, so any figure that rests on its timing is
an estimate too.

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
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and each level's settings and hooks |
| `scripts/` | The project's own checks that the sign-off command does not make, and the test driver |
| `signoff/` | Sign-off configurations, the specification's locked limits and the pending list |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. `.ci/run` installs
pytest.

## Building

    make place-sauger_tile            tile: synthesis, floorplan, power grid, placement
    make views-sauger_tile            tile abstract and Liberty for the top
    make place-sauger_fpu             top, with the tile views
    make finish-sauger_tile           tile to GDS
    make RTL_PARAMETERS=BYPASS_DEPTH=2 BUILD_DIR=... place-sauger_fpu    the other bypass depth

Each stage writes a checkpoint under `build/LEVEL/` and reruns only when the content of its
inputs changes. `THREADS` sets the thread count (default 4).

## Testing

The test command is

    make test

It runs the reference model's tests, the unit benches, the four-state reset simulation,
`signoff run --only lock,design,bench,mutants` at both levels, the tile through placement with
its floorplan check and cell targets, the top's synthesis, and `signoff run --early` on both
levels, then prints a pass and fail count. It took 29 minutes on 8 threads (commit `4ecf9c1`),
above the 20 minutes aimed at; the two mutant runs are 14 of them. The top's smoke bench
(`tests/unit/run_fpu_smoke.sh`) is left out for time; the sign-off bench covers the top.

## Open items

- `signoff/pending` lists what the sign-off command finds unmet: at the tile level the bench
  catches 13 of 20 control mutants (bar 14).
- The tile's whole sign-off run is OPEN (R04): every check passes but the mutants, and the record
  of its figures. The top's clock tree, routing, GDS and sign-off are not done.
- The top's own placed cell count is above the plan's 18,000 (R02, R03), and its late issue
  selects miss by 13 ps at placement.
