# Sauger-FPU

Sauger-FPU is the floating-point execution cluster of one core of a 96-core server processor,
built for ASAP7 at 900 MHz. It has four pipes (FMA0, FMA1, ADD0, ADD1), each eight binary32 lanes
wide and each accepting one operation in every cycle, with the four IEEE 754 rounding modes, the
five flags and subnormals in hardware. It is eight copies of one hardened lane tile
(`sauger_tile`, two FMA lanes and two add lanes) under a top (`sauger_fpu`) that holds the operand
feeders, issue and result-bus control, a 64-entry load-data buffer on four SRAM macros and an
AHB-Lite register block for the gating policy and activity counters.

![The finished top (R26, the same as R25): eight tiles (grey) in two rows around the feeder spine, memories (yellow), spine cells (blue), flops (red) and clock cells (green)](runs/r26_top_finished.png)

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the
review of the plan is `doc/design_review.rst`, and the notes for the core's integration team are
`doc/integration.rst`.

## Targets

Every figure below comes from run R17: `make signoff THREADS=14` at commit `ff3f52e` in the
build folder of R16 (a clean clone's build, whose stages up to the top's routing R17 kept because
their inputs had not changed), recorded in `runs/r17_closure.rst`, unless the row names another
run. R13 is the run of release 1.0. R21 (`runs/r21_hold_swap.rst`) ran the top again from R17's
timing ECO with the finish's hold swap and read the same figures apart from hold, as its row says.
R25 (`runs/r25_strap_keepouts.rst`) is the latest run of both levels, from an empty build
folder with the stage inputs of `91cf855`; the rows that name it take its figures. R26
(`runs/r26_release_threads.rst`), a plain `make signoff` from a clean checkout of `7b0acb6` on 14
threads with the same stage inputs, repeated every figure that R25 recorded.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 1111 ps at SS, 5% OCV, 35 ps uncertainty; hold at FF | sign-off PASS: setup +14.9 ps, hold +6.7 ps (FF) | R25 (as R17) |
| Core clock, top | same | sign-off: setup -26.3 ps (26 of 11,194 endpoints from `iss_fma1_src_c[3]`, worst into `error_events[2]_reg`; pending), hold +1.3 ps at FF (R23: setup -2.7 ps on 1 endpoint, hold +4.9 ps) | R25 |
| Port registers' clock | within 55.6 ps of the mean | tile 27.1 ps (R14); top 36.2 ps at SS (R13: 89.1 ps before the clock-stage change) | R17 |
| Tile and spine clock | within 30 ps at SS | tile registers 9.1 ps before the spine's at SS (0.9 ps at FF, R17), mean arrivals on the routed parasitics; flat timing: setup crossing +11.9 ps, top -14.4 ps (pending); hold crossing +9.9 ps, top +1.3 ps | R25, `scripts/flat_timing.sh` |
| Placed cells | about 210,000 | 233,699 routed: 8 x 25,271 tile cells and 31,531 top cells | R25, `scripts/check_targets.py` |
| Tile cells | about 24,000 placed | 25,271 routed (24,106 at placement in R01) | R17 |
| Top own cells | about 18,000 placed (limit 36,000) | 31,531 routed | R25 |
| Tile starting utilization | 62% | 61.95% | R01 |
| Tile outline | 2:1, pins on one long edge; at most 5,197.1 um2 | 102.384 x 50.760 um (5,197.0 um2), all pins north on M5 | R01, sign-off goals R17 |
| Top outline | about 3:1; at most 62,270.7 um2 | 425.520 x 146.340 um (62,270.6 um2, 2.91:1) | R05, sign-off goals R17 |
| Channels between tiles | at most 10 um | 3.888 um | `scripts/check_floorplan_top.tcl` |
| Sustained throughput | 4.0 results per cycle | 4.0 (`FIGURE results_per_cycle`) | sign-off bench, R17 |
| Latency | FMA 5, add 3, accumulation spacing 2 | checked cycle-exactly by the bench | sign-off bench, R17 |
| Coverage | 90% of lines and branches | tile 100% and 100%; top lines 100%, branches 97.9% by the main bench alone, which binds at a release | sign-off coverage, R25 |
| Mutants | bars of the limits | tile pass (29 of 30 and control 20 of 20 in R16); top 29 of 30, control 20 of 20 (with the clock-gate enable checker in an extra bench; by the main bench alone, which binds at a release, control 60% at the tile and 75% at the top in R17) | sign-off mutants, R17 |
| Flops behind clock gates | at least 92% | 98.94% (17,350 of 17,536) | R25, `scripts/check_targets.py` on the routed netlists |
| SLVT share | at most 35% | 2.62% over both levels (6,131 of 233,699) | R25, `scripts/check_targets.py` |
| Idle power | at most 15% of full load | 7.29% (estimate) of 94.87 mW at SS | R25, `scripts/power_activity.sh` on the routed tile and top with their SPEF |
| Scalar power | at most 30% of full load | 16.26% (estimate) of 94.87 mW at SS | same |
| Static IR drop | 3% per rail (top 2%, tile 1%) | tile VDD 0.26%, VSS 0.23% (R14); top VDD 1.34%, VSS 1.44% | R17 |
| Scan | full scan, chains by location | tile 1 chain of 1,714; top 9 chains, 17,536 flops; every chain shifts in simulation of the finished top | R25, `scripts/check_scan.sh` |

Figures on placement parasitics are estimates, and so is any figure that rests on the SRAM
macro's typical-only timing view. The power figures come from gate-level simulation of the bench's
idle, scalar and workload runs on the routed netlists with their SPEF, at SS (0.63 V, 100 C), the
specification's sign-off corner, over each whole run (0 to 1,969, 1,957 and 2,069 ns, reset and
the closing register reads included, which makes the ratios conservative). The memories' 19.9 mW
is given beside them and not counted; their view is typical only, so the ratios are estimates.

## Status and release 1.0

The design is **not signed off**. Release 1.0 is commit `a5a778d` (tag `v1.0`), made by run R13
(`runs/r13_release.rst`). The latest run of both levels is R26, which repeated R25 (below). R21
(`runs/r21_hold_swap.rst`) was `make signoff THREADS=14` at `72e398f` in the build folder of R16
to R20, 51 minutes, in which the top ran from its wire ECO (off, a pass-through) on, over R17's
timing ECO:

- `sauger_tile`: **SIGNOFF PASS**, 26 checks passed (setup +14.9 ps at SS, hold +6.7 ps at FF).
- `sauger_fpu`: **SIGNOFF FAIL**, 27 checks passed; slack fails only with setup -26.6 ps at SS on
  210 endpoints from the issue ports (pending, as in R17). Hold +3.6 ps at FF (R17 -0.08 ps),
  after the finish's hold swap of six cells to RVT. Port skew 36.2 ps (bar 55.6 ps), slews, IR
  drop, DRC, LVS, clocks and mutants pass.
- Own checks: scan shift, four-state reset, targets and power ratios pass; flat timing fails on
  setup: top -21.1 ps and the crossing from the issue control into the tiles -11.3 ps at SS; top
  hold +2.9 ps at FF (R17 -0.9 ps).
- R19 and R20 (`runs/r19_wire_eco.rst`, `runs/r20_wire_eco.rst`) tried a wire ECO that routes the
  setup paths' longest wires again on M4-M7; both ended worse than R17 (-34.6 and -67.0 ps after
  the finish), and the stage is off at the top.
- R22 (`runs/r22_resistance_aware.rst`): `make signoff THREADS=14` in a clean clone at `4de7edd`
  on a machine without earlier build folders. The tile was rebuilt and signed off **PASS** again
  with R17's figures (setup +14.9 ps, hold +6.7 ps). The top's route stage now routes globally
  with `-resistance_aware`: its first global routes read -38.1 ps (R16 -72.2 ps), its repair
  ended at +1.1 ps (R16 -13.7 ps) and its extraction read -31.3 ps, TNS -6,043 ps (R16 -52.8 ps,
  -15,555 ps), with 28 routing violations left on M6 and M7 for the ECO (R16 none), 120 minutes
  and 34.6 GB. The ECO read -25.1 ps and its repair reached +0.03 ps on its estimate (R17
  -37.2 ps). Its detailed router then stopped four times with DRT-1231 on scan pins that
  the ECO's log had not named, and the stage ended with FLW-0028 after its three restarts, so R22 has no
  finish and no sign-off of the top; the run was stopped there.
- R23 (`runs/r23_full_eco_route.rst`): `make signoff THREADS=14` at `f3b3a59` in R22's build
  folder, the top from its ECO on. At the first DRT-1231 the ECO now removes every signal wire and
  routes the top again along its global routes (150 minutes, 31 violations left after 30
  iterations). Tile **SIGNOFF PASS** (+14.9 / +6.7 ps). Top **SIGNOFF FAIL**: setup -2.7 ps at SS
  on one endpoint (`iss_fma0_src_a[3]` to `operand[10]_reg`), hold +4.9 ps at FF; routing, DRC
  and LVS fail on 11 north and south port nets whose long M7 wires run too close to supply straps
  over the tiles; every other check passes. Own checks all pass, flat timing included (crossing
  +1.8 ps, top +3.9 ps; R21 -11.3 and -21.1 ps).
- R25 (`runs/r25_strap_keepouts.rst`): `make signoff THREADS=14` in an empty build folder, with
  the stage inputs of `91cf855` (the register block's mended snapshot handshake). The top's route
  stage blocks the 345 M7 tracks that lie within 0.072 um of a supply strap, and the top routed
  with no violation at the route stage and after the ECO, which met no DRT-1231 (77 minutes).
  Tile **SIGNOFF PASS** (+14.9 / +6.7 ps). Top **SIGNOFF OPEN**, 28 checks passed, routing, DRC
  and LVS among them; only slack is open: setup -26.3 ps at SS on 26 endpoints from
  `iss_fma1_src_c[3]`, hold +1.3 ps at FF. Own checks pass but flat timing, whose top setup reads
  -14.4 ps on the same worst path (crossing +11.9 ps). The whole run took 4 hours 34 minutes.
- R26 (`runs/r26_release_threads.rst`): plain `make signoff` (no `THREADS`, so 14 by the release
  target's default) in a clean clone of `7b0acb6` with an empty build folder, stage inputs as in
  R25. It printed its thread plan (tile build 14, top build and sign-off 10, tile sign-off and own
  checks 4 beside them) and repeated R25: tile **SIGNOFF PASS** (+14.9 / +6.7 ps, 26 checks
  passed); top **SIGNOFF OPEN** (27 passed, only slack open: setup -26.3 ps at SS on 26
  endpoints, hold +1.3 ps at FF); own checks pass but flat timing (top -14.4 ps). The recorded
  figures in `runs/signoff.csv` and the layout picture came out unchanged. 4 hours 25 minutes;
  make exited with 2, as the target does unless every line passes.
- `make handoff` last ran on R17's databases (both levels PASS); R21's differ from R17's in six
  cells' threshold flavour and were not handed off again. `signoff run --release` on the tile
  fails only the control-mutant bar (13 of 20 by the main bench, bar 70%), as in R13.

## Open items

- `signoff/pending` lists what the sign-off command and the flat timing find unmet at the top.
  Setup on the issue ports: -26.3 ps at SS on 26 endpoints in R25 and again in R26. The worst,
  `error_events[2]_reg`, hangs on the register block's clock subtree and is clocked 36.5 ps before
  the port budget's reference register at the late arrival; the setup check takes its early
  arrival, with the derate and the early source latency, 54.9 ps earlier still; the next step is to
  balance that subtree with the rest of the tree on routed parasitics at the clock stage. The other 25 are operand registers of the FMA1 c feeder behind a long select wire. The
  finish's LVT capture-register swap ran in a stage for the first time in R25 (116 registers,
  -42.63 -> -27.82 ps in the flow's view). R23 read -2.7 ps on one endpoint. Before R23
  (-26.6 ps at SS, R17): the worst paths run from the port through the select decode and
  its buffer tree to the AND-OR mux of the operand feeder, SLVT throughout after the finish's
  threshold swap; the common clock path from the port to the tree's first branch (about 200 ps)
  gets no reconvergence credit under the port budget's reference pin, so about 25 ps of each such
  path is derate on a shared path. Tried: the fanout cap of 32 at placement (R14), repair on
  incremental global routes at the route stage (R16), setup repair by sizing and threshold swaps
  alone in the ECO and the finish's threshold swap (R17), and, as a probe, useful skew at the
  lane gates, which moved the mean clock arrival with the delayed registers and lost worst slack.
  With `mean_clock_arrival`, which `signoff help timing` offers as the same budget given as a
  number, R10b's layout read -21.5 ps instead of -49.7 ps in an analysis run; it is not used,
  because it would change what the budget measures without a review of the plan.
- Hold is met since R21 by the finish's hold swap; R18's larger ECO margin had flooded the spine
  (`runs/r18_hold_margin.rst`).
- The ECO's estimate and the routed extraction still differ: R17's repair read -37.2 ps on its
  estimate and -52.0 ps once its 7,840 changed and neighbouring nets were routed again. The global
  routes' estimate at the route stage reads about 30 to 40 ps better than the extraction on the
  issue paths (input wires from the north pins and clock latency).
- The ECO reroutes the memories' nets since `ff3f52e` because of R16's DRT-1231 on two memory pins
  whose nets it had not touched; R17 ran without the error. R22's ECO met it four times, each time
  on another scan pin of a register that the ECO's log had not named (`operand[358]_reg/SE`,
  `u_ldb.gen_entry[5].valid[0]_reg/SE`, `operand[1497]_reg/SI`, `operand[1106]_reg/SI`), and
  failed with FLW-0028 after its three restarts, each a whole detailed route of the top. The
  cause is not known; the stage's answer (remove the named pin's nets and route again) did not
  converge there. Since `f3b3a59` the top's ECO removes every signal wire at the first DRT-1231
  and routes the top again along its global routes (R23: no second stop, 150 minutes).
- Routing at the top: R23 left 31 router violations, 11 DRC markers and 2 LVS shorts on 11 port
  nets whose M7 wires ran on a track within the tech LEF's 0.072 um of a 0.544 um supply strap.
  Since `117c740` the route stage blocks those tracks, and R25 routed clean, with routing, DRC (in
  the 129 of the die's 645 windows that the deck ran) and LVS passing at sign-off. The wire ECO
  stage's reroute of the ECO's violation nets with the same blockages (`cffa924`, run in R24) is no
  longer needed; it stays in `flow/layers.tcl` and is off at the top (`layers_violations 0` in
  `flow/sauger_fpu/layers_pre.tcl`).
- The ECO met no DRT-1231 in R25, so its full reroute (`f3b3a59`) did not run.
- Flat timing fails in R25 on the top's setup (-14.4 ps, the slack row's worst path), and passes
  elsewhere (setup crossing +11.9 ps; hold crossing +9.9 ps, top +1.3 ps). R23 passed (crossing
  +1.8 ps, top +3.9 ps). In R21 the crossing from `fma_op_e1` into the tiles read -11.3 ps, with
  its launch register below a 34.8 ps skew buffer of the clock stage's port-register balancing.
- The top's hold at FF is +1.3 ps at sign-off in R25 (R23 +4.9 ps), and the finish's hold swap left
  two scan inputs under 3 ps in the flow's view (`operand[2302]_reg/SI` 1.33 ps).
- The top's main bench reaches 97.9% of branches in R25 (bar 90%); the branches that it leaves were
  not listed.
- At a release only the main bench counts for the mutants, and there the tile's control mutants
  stand at 13 of 20 (65%, bar 70%, R13): the clock-gate enable checker reaches into the design,
  which the main bench may not do, so it runs in an extra bench, which counts for the normal
  sign-off (20 of 20) but not at a release. Read from the RTL, the seven survivors change only
  when internal stage registers load, which reaches no output; the command's proof did not settle
  them within its time.
- The top's own cell count (31,531 routed, R25) is far above the plan's 18,000.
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
  net or Liberty pin, a wrong outline); `check_release_plan.sh` (the side threads' default fixed
  at 4, and the release count taken from the Makefile's default of 4).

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
    make layers-sauger_fpu            wire ECO at the top: the nets with the longest wires on the
                                      setup paths near or under zero routed again on M4 to M7
    make check-scan-sauger_fpu        shift through all nine chains of the finished top
    make flat-timing                  flat timing of the top with every tile inside
    make power-sources                the top's bump feed points for sign-off (after a grid change)
    make signoff                      release run: both levels rebuilt to GDS with their ECOs,
                                      sign-off at each level and the own checks, one line each
    make release-plan                 the release run's thread counts, after its settings check
    make handoff                      hand-off views of both levels under build/handoff

Each stage writes a checkpoint under `build/LEVEL/` and reruns only when the content of its
inputs changes. `THREADS` sets the thread count (default 4; 14 for `make signoff`, below), and `VIEW_SOURCE` the tile
checkpoint that its views are written from (default `7_finish`). The tile finishes from its
timing ECO and the top from its wire ECO (`6_layers`, which starts from the timing ECO;
`FINISH_SOURCE=6_route` skips both). The finish swaps cells of the slowest setup paths to SLVT
and then cells of the last hold misses to a slower flavour, neither of which moves a wire. The ECO's router revisits the whole top even for
a few cells (about 70 minutes on 12 threads in R11), so the top's ECO acts only on real misses.

`make signoff` is the release run. It builds the tile to GDS and its views, then the top to GDS,
timing ECOs included, runs `signoff run signoff/LEVEL.toml --record` at each level with its report
in `build/signoff/LEVEL`, and runs the project's own checks: the scan shift simulation of all nine
chains in the finished top, the four-state reset simulation, flat timing, the cell and gating
targets and the power ratios. It runs on 14 threads, the count of the recorded release runs, unless
`THREADS` is given on the command line or in the environment, so that a plain `make signoff`
repeats their figures; the builds repeat exactly at a fixed thread count. The tile's build has all
of them. The tile's sign-off runs beside the top's build, and the own checks beside the top's
sign-off, on `RELEASE_SIDE_THREADS` (default 4 from 8 threads up and half the threads below), and
the top's build and sign-off have the rest, so each build's thread count is fixed by the two
settings. With `RELEASE_SIDE_THREADS=0` (the default on one thread) nothing runs beside: the
tile's sign-off and the own checks run on all threads after the top's build and its sign-off. The
settings are checked first: a count that is not a whole number, or side threads that leave the
top none, stop the run before anything is built. `make release-plan` prints the thread counts
after the same check. A step that fails does not stop the ones after it. The run ends with one line per
level and check (PASS, OPEN or FAIL with its main figure), also kept in
`build/release/summary.txt`, and make exits non-zero unless every line passes. R13, the first clean-checkout run, took 3 hours 34 minutes on 14 threads: the tile 27 minutes
to build and 15 to sign off, the top 151 minutes to build (routing 79, ECO 54) and 24 to sign off,
and the own checks 37 minutes beside the top's sign-off. R14 took 4 hours 39 minutes: the top's
routing 104 minutes and its ECO, which now repairs setup and routes again the nets of every cell
that it changed and of their neighbours, 87. In R16 the top's routing took 97 minutes, and its ECO
had run over three hours when it was stopped (two DRT-1231 retries, each a full detailed
route). In R17 the top's ECO took 83 minutes (79 of them detailed routing, peak 27.4 GB),
its finish 4 and its sign-off 22. In R22, from a clean clone, the tile took 26 minutes to build and 14 to sign
off, the top's stages up to its clock tree 13, and its route stage, now with resistance-aware
global routing, 120 (peak 34.6 GB); its ECO ran 130 minutes, through four detailed routes that
DRT-1231 stopped, before it failed. R25, from an empty build folder, took 4 hours 34 minutes: the tile 29 minutes
to build and 16 to sign off, the top 208 to build (routing 103, ECO 77, peak 27.6 GB) and 31 to
sign off. R26, a plain `make signoff` from a clean checkout on 14 threads, took 4 hours 25 minutes:
the tile 31 minutes to build and 16 to sign off, the top 192 to build (routing 88, ECO 75, peak
27.8 GB) and 32 to sign off.
The sign-off configurations name `build/`, so the target
signs off only with the default `BUILD_DIR`.

## Testing

The test command is

    make test

It runs the reference model's tests, the unit benches (the register block's with core and `hclk`
resets during reads and the counters' wrap at 0xFFFFFFFF), the four-state reset simulation after power-up and after a reset of each
domain in mid-traffic, the top-level bench at `BYPASS_DEPTH` 2 through a synchronizer model that
takes a rising input one cycle late at random (`tests/bench/run_variants.sh`),
`signoff run --only lock,design,bench,coverage,mutants` at both levels (with the clock-gate
enable checker, the `test_mode` run and the `snapshot_reset` run, core resets at every core cycle
of a register read, in an extra bench), the release run's thread plan and settings check
(`scripts/check_release_plan.sh`: `make release-plan` for 13 settings and for `THREADS` from the
environment, the split compared with the expected one and the refused settings refused), the
tile through its clock tree with
its floorplan check, cell targets and a shift through its scan chain, the top through placement
with its floorplan check and power feed points, and `signoff run --early` on both placed levels,
then prints a pass and fail count. In a clean clone with an empty HOME at commit `d6690c8` (`.ci/run`) it gave 21 passed and 0 failed in 28 minutes 25 seconds on 8 threads while the top's build of R26 shared the machine; at `0844896`, alone, 20 passed and 0 failed in 24 minutes 56 seconds, above the 20 minutes that CI should take. The top's smoke bench (`tests/unit/run_fpu_smoke.sh`) is left out for time; the sign-off bench covers the top.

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

The RTL was frozen at commit `c06a996`. In R11 one change went in for the top's timing closure:
the operand selects decode the source field alone, without the issue valid (design review row
21, commit `6a35101`); the specification and the bench follow it, and the bench's
twelve runs pass. The tile's scan-mapped cell area from synthesis is 3,096.2 um2 (1,714 SDFHx1
flops), which at 62% starting utilization with taps and clock gates gives the tile outline of
102.384 x 50.760 um, and the top's outline of 425.520 x 146.340 um follows from four tile columns
with 3.888 um channels and a 40.5 um spine. Both outlines stand in the locked limits as
`die_area_um2` goals.
