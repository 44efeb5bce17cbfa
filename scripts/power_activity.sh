#!/usr/bin/env bash
# Gate-level activity of the bench's idle, scalar and workload runs, and their power ratios
# Usage: scripts/power_activity.sh [TOP_NETLIST TILE_NETLIST]   (output in $BUILD_DIR/power)
set -uo pipefail
cd "$(dirname "$0")/.."

top_netlist=${1:-build/sauger_fpu/1_synth.v}
tile_netlist=${2:-build/sauger_tile/1_synth.v}
build=${BUILD_DIR:-build}/power
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
threads=${THREADS:-4}
mkdir -p "$build"

fail() {
  echo "power_activity FAIL: $1"
  exit 2
}

for tool in verilator sta; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$top_netlist" "$tile_netlist" tb/sauger_fpu_tb.sv tb/sauger_fp_ref.sv; do
  [ -f "$file" ] || fail "missing $file"
done

# Simulation netlists
# The kit ships simulation models of its RVT cells only, and the LVT and SLVT cells are the same
# functions, so the copies use RVT names. Instance and net names, which the activity carries,
# are left alone. Power is computed on copies of the netlists that were simulated, in case the
# flow rewrites them meanwhile.
cp "$top_netlist" "$build/top.v"
cp "$tile_netlist" "$build/tile.v"
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$build/top.v" > "$build/top_sim.v"
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$build/tile.v" > "$build/tile_sim.v"

# Sequential cells
# The kit's sequential models are built on UDP tables, which Verilator doesn't read, so every
# flop and clock gate needs its own model in tests/models (or in MODELS).
model_dir=${MODELS:-tests/models}
models=()
for cell in $(cat "$build/top_sim.v" "$build/tile_sim.v" | grep -oE '^\s*(DFF|SDF|ASYNC_DFF|ICG|DHL|DLL)[A-Za-z0-9]*_ASAP7_75t_R\b' | sort -u); do
  [ -f "$model_dir/$cell.v" ] || fail "no simulation model $model_dir/$cell.v"
  models+=("$model_dir/$cell.v")
done

# Bench with a tracing main
# The gate-level build takes about twenty minutes, so it is redone only when the hashes of its
# inputs change.
sha256sum scripts/activity_main.cpp tb/sauger_fp_ref.sv tb/sauger_fpu_tb.sv "$build/top_sim.v" \
  "$build/tile_sim.v" "${models[@]}" tests/models/fakeregfile_64x64.sv > "$build/inputs.new"
simulator=$build/obj/activity_sim
if [ -x "$simulator" ] && cmp -s "$build/inputs.new" "$build/inputs"; then
  echo "power_activity: gate-level simulator is up to date"
else
  rm -f "$build/inputs"
  verilator --cc --exe --build --timing --trace-saif --trace-underscore -j "$threads" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module sauger_fpu_tb \
    --Mdir "$build/obj" -o activity_sim scripts/activity_main.cpp \
    tb/sauger_fp_ref.sv tb/sauger_fpu_tb.sv "$build/top_sim.v" "$build/tile_sim.v" \
    "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$kit/empty.v" \
    "${models[@]}" tests/models/fakeregfile_64x64.sv > "$build/build.log" 2>&1 ||
    fail "gate-level build failed (see $build/build.log)"
  mv "$build/inputs.new" "$build/inputs"
fi

# Activity of the three runs
declare -A activity
for test in idle scalar workload; do
  "$build/obj/activity_sim" +test=$test +period_ns=1.111 +activity="$build/$test.saif" > "$build/$test.log" 2>&1 &
done
wait
# Verilator also writes the bench's package as an empty top scope, which OpenSTA's SAIF reader
# rejects, so every top scope but the bench's is dropped.
for test in idle scalar workload; do
  grep -q "^BENCH PASS" "$build/$test.log" || fail "the $test run did not pass on the netlist (see $build/$test.log)"
  awk '/^ \(INSTANCE / { skip = ($2 != "sauger_fpu_tb") } !skip { print } skip && /^ \)$/ { skip = 0 }' \
    "$build/$test.saif" > "$build/$test.bench.saif" || fail "can't filter $build/$test.saif"
  activity[$test]=$build/$test.bench.saif
done

# Power
PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7} LIB_DIR=${LIB_DIR:-${BUILD_DIR:-build}/asap7} \
POWER_NETLISTS="$build/tile.v $build/top.v" \
POWER_IDLE=${activity[idle]} POWER_SCALAR=${activity[scalar]} POWER_FULL=${activity[workload]} \
  sta -no_init -no_splash -threads "$threads" -exit scripts/power_ratios.tcl 2>&1 |
  tee "$build/power.log" | grep -E "^(ACTIVITY|POWER|TARGET|power_ratios|Error)"
exit "${PIPESTATUS[0]}"
