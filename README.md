# Sauger-FPU

Sauger-FPU is the floating-point execution cluster of one core of a 96-core server processor,
built for ASAP7 at 900 MHz. It has four pipes (FMA0, FMA1, ADD0, ADD1), each eight binary32 lanes
wide and each accepting one operation in every cycle, with all four IEEE 754 rounding modes,
the five flags and subnormals in hardware. It is built as eight copies of one hardened lane tile
(`sauger_tile`, two FMA lanes and two add lanes) under a top (`sauger_fpu`) that holds the operand
feeders, issue and result-bus control, a 64-entry load-data buffer on four SRAM macros and an
AHB-Lite register block for the gating policy and activity counters.

The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, and the
review of the plan in `doc/design_review.rst`.

## Status

Not signed off. See "Targets" for what has been measured and "Open items" for what is not met.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1111 ps at SS | to be measured | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | The self-checking top-level testbench |
| `model/` | Bit-exact Python reference model and its tests |
| `tests/cases/` | FP vectors written by the project (and their generator) |
| `tests/unit/` | Unit benches of the lanes, the buffer, the register block and a top smoke test |
| `tests/models/` | Simulation models of the SRAM macro and the clock gate for the project's own benches |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and each level's settings and hooks |
| `scripts/` | The project's own checks that the sign-off command does not make |
| `signoff/` | Sign-off configurations and the specification's locked limits |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog, Python 3 with pytest, and OpenROAD-flow-scripts' ASAP7
platform in `$FLOW_HOME/platforms/asap7`.

## Testing

The test command is

    make test

It runs the reference model's tests, the unit benches, `signoff run --only lock,design,bench`
at both levels, the tile through global placement with its floorplan check, and
`signoff run --early` on each level. CI runs it through `.ci/run`.

## Open items

See `signoff/pending` and `runs/`.
