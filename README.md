# Sauger-FPU

Sauger-FPU is the floating-point execution cluster of one core of a 96-core server processor,
built for ASAP7 at 900 MHz. It has four pipes (FMA0, FMA1, ADD0, ADD1), each eight binary32 lanes
wide and each accepting one operation in every cycle, with the four IEEE 754 rounding modes, the
five flags and subnormals in hardware. It is eight copies of one hardened lane tile
(`sauger_tile`, two FMA lanes and two add lanes) under a top (`sauger_fpu`) that holds the operand
feeders, issue and result-bus control, a 64-entry load-data buffer on four SRAM macros and an
AHB-Lite register block for the gating policy and activity counters.

![The routed top (R11a): eight tiles (grey) in two rows around the feeder spine, memories (yellow), spine cells (blue), flops (red) and clock cells (green)](runs/r11_top_routed.png)

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the
review of the plan is `doc/design_review.rst`, and the notes for the core's integration team are
`doc/integration.rst`.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 1111 ps at SS, 5% OCV, 35 ps uncertainty; hold at FF | sign-off PASS: setup +14.9 ps, hold +6.7 ps (FF) | R11 |
| Core clock, top | same | sign-off: setup -95.3 ps (144 endpoints, inputs from `ld_entry[0]` through one decode net at 453 ps of slew; the issue ports -28.9 ps at the flow's extraction), hold -1.5 ps at FF on 1 endpoint, met at TT; pending | R11a |
| Port registers' clock | within 55.6 ps of the mean | tile within; top 89.7 ps at SS on 17 result-pipe registers (pending) | R11, R11a |
| Tile and spine clock | within 30 ps at SS | tile registers 2.9 ps after the spine's at SS, mean arrivals on the routed parasitics | R11a, `make flat-timing` |
| Placed cells | about 210,000 | 233,088 routed: 8 x 25,271 tile cells and 30,920 top cells | R11a, `scripts/check_targets.py` |
| Tile cells | about 24,000 placed | 25,271 routed (24,106 at placement in R01) | R11 |
| Top own cells | about 18,000 placed (limit 36,000) | 30,920 routed | R11a |
| Tile starting utilization | 62% | 61.95% | R01 |
| Tile outline | 2:1, pins on one long edge; at most 5,197.1 um2 | 102.384 x 50.760 um (5,197.0 um2), all pins north on M5 | R01, sign-off goals R11 |
| Top outline | about 3:1; at most 62,270.7 um2 | 425.520 x 146.340 um (62,270.6 um2, 2.91:1) | R05, sign-off goals R11a |
| Channels between tiles | at most 10 um | 3.888 um | `scripts/check_floorplan_top.tcl` |
| Sustained throughput | 4.0 results per cycle | 4.0 (`FIGURE results_per_cycle`) | sign-off bench, workload run |
| Latency | FMA 5, add 3, accumulation spacing 2 | checked cycle-exactly by the bench | sign-off bench |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 100% and 100% (97.9% of branches by the main bench alone) | sign-off coverage, R11 and R11a |
| Mutants | bars of the limits | tile 29 of 30, control 20 of 20; top 29 of 30, control 20 of 20 (with the clock-gate enable checker in an extra bench; at a release, main bench alone, control 60% at the tile and 75% at the top) | sign-off mutants, R11 and R11a |
| Flops behind clock gates | at least 92% | 98.96% (17,350 of 17,533) | R11a, `scripts/check_targets.py` on the routed netlists |
| SLVT share | at most 35% | 2.70% over both levels (6,286 of 233,088); top alone 19.1% after the threshold swap, tile 0.19% | R11a, `scripts/check_targets.py` |
| Idle power | at most 15% of full load | 7.14% (estimate): 6.76 of 94.63 mW at SS | `scripts/power_activity.sh` on the routed tile (R11) and top (R11a) with their SPEF |
| Scalar power | at most 30% of full load | 16.17% (estimate): 15.30 of 94.63 mW at SS | same |
| Static IR drop | 3% per rail (top 2%, tile 1%) | tile 0.26%; top VDD 1.34%, VSS 1.44% | R11, R11a |
| Scan | full scan, chains by location | tile 1 chain of 1,714; top 9 chains, 17,533 flops; every chain shifts in simulation of the finished top | R11a, `scripts/check_scan.sh` |

Figures on placement parasitics are estimates, and so is any figure that rests on the SRAM
macro's typical-only timing view. The power figures come from gate-level simulation of the bench's idle, scalar and workload runs on the routed netlists with their SPEF, at SS (0.63 V, 100 C), the specification's sign-off corner, over each whole run (0 to 1,969, 1,957 and 2,069 ns, reset and the closing register reads included, which makes the ratios conservative). The memories' 19.9 mW is given beside them and not counted; their view is typical only, so the ratios are estimates. R11 is the tile of commit `1164b12`'s flow and R11a
the top of commit `8914f98`'s flow, finished from its routing (records `runs/r11_closure.rst`).

## Status

The design is **not signed off**. The tile signs off: its R11 run ends **SIGNOFF PASS** with 27
checks passed, the control mutants included. The top's R11a run ends **SIGNOFF FAIL**: besides
the misses on the pending list it found a new one, port skew on 17 result-pipe registers (89.7 ps
against 55.6 ps at SS, 61.5 ps at TT), which was added to the list after the run. Against R10b
it closed the VSS drop at the macros (2.53% to 1.44%), the crossing into the tiles in flat timing
(-64.4 to -1.7 ps), input hold at TT, and the issue ports' setup from -49.7 to -28.9 ps (at the
flow's extraction); it opened a new setup miss of -95.3 ps on the `ld_entry[0]` decode net, whose
routed slew (453 ps) the route stage's repair did not see, and left 1 hold endpoint at -1.5 ps
and 54 slews over the limit on that net. Each figure above names the run that made it, and each
run record names its commit.

Since R11a (`runs/r12_probes.rst`): the decode net's miss comes from 3.7 kohm of routed wire from
its BUFx24 to the farthest of 127 loads, which the kit's blended wire resistance hides until
extraction; the place stage now caps fanout at 64, which splits it at placement (trial R12p,
placement WNS -0.6 ps), but no top has been routed with it. The port-skew registers are clocked a
buffer level above the other leaves of the ungated tree, and a balance by leaf at the clock tree
found nothing early there, so that miss stays open for a balance on the routed clock. The tile's
views were written again from the committed flow; the next top run starts from synthesis.

## Open items

- `signoff/pending` lists what the sign-off command finds unmet at the top, with figures (R11a):
  setup -95.3 ps (the `ld_entry[0]` decode net), hold -1.5 ps at FF on one operand register, 54
  slews over 320 ps on that same net, and port skew on 17 result-pipe registers of the ungated
  tree (89.7 ps at SS), which the tree's port-register balance moves only as a whole.
- The `ld_entry[0]` decode net (one BUFx24 and clones, about 127 loads in the buffer control)
  reaches 453 ps of slew on the routes. The route stage's second `repair_design` on the final
  global routes found 18 slews there and not this one. In R11's first ECO try, `repair_design` on
  the routed parasitics buffered it and took the worst setup from -130 to -59 ps, and
  `repair_timing` then reached -24 ps, but the router stopped after 45 minutes with DRT-1231 on a
  scan pin. The ECO now runs without `repair_timing` (R11b, see the record) and leaves setup to
  the finish's threshold swap.
- The issue ports read -28.9 ps at the flow's extraction (140 endpoints). Three attempts were
  made on them (the select change in the RTL, useful skew on the lane gates that miss, and setup
  repair in the ECO). What limits them is the derate on the reference register's clock path: the
  input delay counts from a register with `-reference_pin`, and the timer gives no reconvergence
  credit for the 21 ps of clock trunk that the reference and the capture registers share, so the
  5% derates act on the whole of both paths (57.5 ps on R10b's worst path). With
  `mean_clock_arrival`, which `signoff help timing` offers as the same budget given as a number,
  R10b's layout read -21.5 ps instead of -49.7 ps in an analysis run. It is not used, because it
  would change what the budget measures without a review of the plan.
- The useful skew costs hold on the skewed lanes' `rf_` inputs (1 endpoint at -1.5 ps). The ECO's
  rule keeps 5 ps of setup after a 30 ps delay cell, and that endpoint had 24 ps.
- Flat timing (`make flat-timing`) fails by 1.7 ps across the tile boundary and by 98.0 ps in the
  top (the same `ld_entry[0]` paths) at SS; hold passes everywhere (R11a).
- The tile views of R11 were written with the SPEF read before the SDC, so their clock-to-output
  arcs are about 27 ps slow (pessimistic for the top); the views step reads the SPEF again after
  the SDC since commit `6eb326f`, and the views were not written again.
- At a release only the main bench counts for the mutants, and there the tile's control mutants
  stand at 12 of 20 (60%, bar 70%): the clock-gate enable checker binds to the gate cells, which
  the main bench may not do, so it runs in an extra bench.
- `make signoff` has not run from a clean checkout; release 1.0 is not tagged.
- The top's own cell count (30,920 routed) is far above the plan's 18,000.
- The design review lists the select change (row 21); the RTL changed after the freeze at
  `c06a996` only there.
- Own checks (`scripts/`) and how each was seen to fail: `check_scan.sh` (a rewired SI, a tied
  SE, a falling-edge flop, a missing file, a time-out), `flat_timing.sh` (a tightened clock, a
  missing SPEF, a black box, a time-out), `check_floorplan_top.tcl` (a memory turned to MY, moved
  pins, a tile turned to R0; in R11 a macro placed west of its column's middle), `check_reset_x.sh`
  (an FMA result register that goes unknown when a reset hits an operation in flight),
  `check_targets.py` and the power scripts, as recorded in earlier runs; `drc_summary.py` and the
  GDS stream's checks in R08; the tie-cell check (FLW-0063), the threshold swap's parasitics check
  (FLW-0073) and the bump landing check in R09; the views' table check (FLW-0074, one margin
  deleted), the counter wrap test (a saturating counter), the bypass-depth-2 bench (the bench
  model at depth 1), the release-jitter run (without its plusarg) and the gate-enable checker
  (the surviving mutants) in R11; the hand-off read-back (a changed GDS, a removed LEF pin, SPEF
  net or Liberty pin, a wrong outline).

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and Yosys with
`read_slang`, OpenROAD and OpenSTA (`sta`), Verilator 5, Icarus Verilog, KLayout, Python 3 with
pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
`.ci/run` installs pytest.

## Building

    make finish-sauger_tile           tile: synthesis to GDS (1_synth to 7_finish, with 6_eco)
    make views-sauger_tile            tile abstract, Liberty a corner and clock insertion for the top
    make finish-sauger_fpu            top to GDS, with the tile's views and layout
    make eco-LEVEL                    timing ECO on the routed database (delay cells for hold,
                                      repair_design and, at the top, repair_timing on the routed
                                      parasitics); a clean routing passes through untouched
    make check-scan-sauger_fpu        shift through all nine chains of the finished top
    make flat-timing                  flat timing of the top with every tile inside
    make power-sources                the top's bump feed points for sign-off (after a grid change)
    make signoff                      release run: both levels rebuilt to GDS with their ECOs,
                                      sign-off at each level and the own checks, one line each
    make handoff                      hand-off views of both levels under build/handoff

Each stage writes a checkpoint under `build/LEVEL/` and reruns only when the content of its
inputs changes. `THREADS` sets the thread count (default 4), and `VIEW_SOURCE` the tile
checkpoint that its views are written from (default `7_finish`). Both levels finish from their
timing ECO (`FINISH_SOURCE=6_route` skips it). The ECO's router revisits the whole top even for
a few cells (about 70 minutes on 12 threads in R11), so the top's ECO acts only on real misses.

`make signoff` is the release run. It builds the tile to GDS and its views, then the top to GDS,
timing ECOs included, runs `signoff run signoff/LEVEL.toml --record` at each level with its report
in `build/signoff/LEVEL`, and runs the project's own checks: the scan shift simulation of all nine
chains in the finished top, the four-state reset simulation, flat timing, the cell and gating
targets and the power ratios. The tile's sign-off runs beside the top's build, and the own checks
beside the top's sign-off, on `RELEASE_SIDE_THREADS` (default 4); the tile's build has all
`THREADS` and the top's build and sign-off the rest, so each build's thread count is fixed by the
two settings. A step that fails does not stop the ones after it. The run ends with one line per
level and check (PASS, OPEN or FAIL with its main figure), also kept in
`build/release/summary.txt`, and make exits non-zero unless every line passes. The stage times of
R11, run one at a time, put a clean-checkout run on 14 threads at about five hours.
The sign-off configurations name `build/`, so the target
signs off only with the default `BUILD_DIR`.

## Testing

The test command is

    make test

It runs the reference model's tests, the unit benches (the register block's with the counters'
wrap at 0xFFFFFFFF), the four-state reset simulation after power-up and after a reset of each
domain in mid-traffic, the top-level bench at `BYPASS_DEPTH` 2 through a synchronizer model that
takes a rising input one cycle late at random (`tests/bench/run_variants.sh`),
`signoff run --only lock,design,bench,coverage,mutants` at both levels (with the clock-gate
enable checker and the `test_mode` run in an extra bench), the tile through its clock tree with
its floorplan check, cell targets and a shift through its scan chain, the top through placement
with its floorplan check and power feed points, and `signoff run --early` on both placed levels,
then prints a pass and fail count. In a clean clone with an empty HOME at commit `8bc0c72` it gave 20 passed and 0 failed in about 33 minutes on 8 threads while a sign-off run shared the machine. R10's run took 24 minutes alone, and the extra bench and the depth-2 bench are new since, so CI stands above the 20 minutes that it should take. The top's smoke bench (`tests/unit/run_fpu_smoke.sh`) is left out for time; the sign-off bench covers the top.

## Hand-off

`make handoff` writes, for both levels, the GDS, the abstract LEF, Liberty at SS and FF (and TT
for the tile), the routed netlist, sign-off's SPEF of each corner and the SDC of each mode and
corner, from the databases that the last sign-off judged: a database or GDS whose hash differs
from the one in the sign-off report stops it. Each view is read back once, the top's SS Liberty
is timed against the top's own port paths, and `build/handoff/manifest.txt` lists every file
with its run and commit. `doc/integration.rst` describes them for the core's team. The top's TT
Liberty is not made, because the top's settings give the tiles and the memories no typical view.
The tile's Liberty views carry setup and hold as tables of the input pin's transition, re-timed
with the 5% derates on, because `write_timing_model` leaves the derates out and assumes an ideal
edge at the pin.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | The self-checking top-level testbench, its reference arithmetic, and the clock-gate enable checker |
| `model/` | Bit-exact Python reference model and its tests |
| `tests/cases/` | FP vectors that the project writes, and their generator |
| `tests/unit/` | Unit benches of the lanes, the buffer, the register block and a top smoke test |
| `tests/bench/` | The top-level bench at bypass depth 2 with a synchronizer model that adds a random release cycle |
| `tests/models/` | Simulation models of the SRAM macro, the clock gate and the scan flop |
| `tests/reset/` | The four-state reset bench |
| `tests/scan/` | The scan shift simulation's chain tracer and cell models |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, each level's settings and hooks, and the release and hand-off targets |
| `scripts/` | The project's own checks that the sign-off command does not make, and the test driver |
| `signoff/` | Sign-off configurations, the specification's locked limits and the pending list |
| `runs/` | Table of runs, a record of each run that decided something, and `signoff.csv` |

## RTL freeze

The RTL was frozen at commit `c06a996`. In R11 one change went in with the closure issue as its
reason: the operand selects decode the source field alone, without the issue valid (design
review row 21, commit `6a35101`); the specification and the bench follow it, and the bench's
twelve runs pass. The tile's scan-mapped cell area from synthesis is 3,096.2 um2 (1,714 SDFHx1
flops), which at 62% starting utilization with taps and clock gates gives the tile outline of
102.384 x 50.760 um, and the top's outline of 425.520 x 146.340 um follows from four tile columns
with 3.888 um channels and a 40.5 um spine. Both outlines stand in the locked limits as
`die_area_um2` goals.
