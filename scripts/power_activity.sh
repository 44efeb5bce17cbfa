#!/usr/bin/env bash
# Gate-level activity of the bench's idle, scalar and workload runs on the laid-out netlists, and their power ratios
# Usage: scripts/power_activity.sh [TOP_NETLIST TILE_NETLIST TILE_SPEF [TOP_SPEF]]   (output in $BUILD_DIR/power_layout)
#   POWER_CORNER picks the Liberty corner (default slow, the specification's sign-off corner).
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -eq 0 ]; then
  finished=${BUILD_DIR:-build}
  set -- "$finished/sauger_fpu/7_finish.v" "$finished/sauger_tile/7_finish.v" "$finished/sauger_tile/7_finish.spef" \
    "$finished/sauger_fpu/7_finish.spef"
fi
if [ $# -lt 3 ] || [ $# -gt 4 ]; then
  echo "usage: $0 [TOP_NETLIST TILE_NETLIST TILE_SPEF [TOP_SPEF]]"
  exit 2
fi
top_netlist=$1
tile_netlist=$2
tile_spef=$3
top_spef=${4:-}
build=${BUILD_DIR:-build}/power_layout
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
for file in "$top_netlist" "$tile_netlist" "$tile_spef" ${top_spef:+"$top_spef"} tb/sauger_fpu_tb.sv tb/sauger_fp_ref.sv; do
  [ -s "$file" ] || fail "missing or empty $file"
done
if [ -z "$top_spef" ]; then
  echo "power_activity: no SPEF of the top, so its nets are costed at pin capacitance (placement estimate)"
fi

# Simulation netlists
# The kit ships simulation models of its RVT cells only, and the LVT and SLVT cells are the same
# functions, so the copies use RVT names. Instance and net names, which the activity carries,
# are left alone. Power is computed on copies of the files that were simulated, in case the
# flow rewrites them meanwhile.
cp "$top_netlist" "$build/top.v"
cp "$tile_netlist" "$build/tile.v"
cp "$tile_spef" "$build/tile.spef"
rm -f "$build/top.spef"
if [ -n "$top_spef" ]; then
  cp "$top_spef" "$build/top.spef"
fi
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
# Verilator 5.046 stops with "AstVarRef not under function" (or, with -fno-localize, an internal
# fault) on the clock-tree netlists. Its gate optimization folds the clock buffers into the
# bench's clock variable, so the bench's clock process gets a trace activity flag, and the flag
# set after that process's first delay is placed outside any function. -fno-gate keeps the
# buffers as logic of their own and the clock process needs no flag.
verilator_options=(--cc --exe --build --timing --trace-saif --trace-underscore -fno-gate -j "$threads"
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module sauger_fpu_tb)

# The gate-level build takes about half an hour, so it is redone only when its inputs change.
# The record holds contents, not the build folder's path or the job count, so that a build
# copied from another folder counts as up to date.
{
  verilator --version
  echo "${verilator_options[@]}" | sed -E 's/ -j [0-9]+//'
  sha256sum scripts/activity_main.cpp tb/sauger_fp_ref.sv tb/sauger_fpu_tb.sv "${models[@]}" tests/models/fakeregfile_64x64.sv
  (cd "$build" && sha256sum top_sim.v tile_sim.v)
} > "$build/inputs.new"
simulator=$build/obj/activity_sim
if [ -x "$simulator" ] && cmp -s "$build/inputs.new" "$build/inputs"; then
  rm "$build/inputs.new"
  echo "power_activity: gate-level simulator is up to date"
else
  rm -f "$build/inputs"
  start=$SECONDS
  verilator "${verilator_options[@]}" --Mdir "$build/obj" -o activity_sim scripts/activity_main.cpp \
    tb/sauger_fp_ref.sv tb/sauger_fpu_tb.sv "$build/top_sim.v" "$build/tile_sim.v" \
    "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$kit/empty.v" \
    "${models[@]}" tests/models/fakeregfile_64x64.sv > "$build/build.log" 2>&1 ||
    fail "gate-level build failed (see $build/build.log)"
  mv "$build/inputs.new" "$build/inputs"
  echo "power_activity: gate-level build took $((SECONDS - start)) s"
fi

# Activity of the three runs, at most THREADS at a time
declare -A activity
start=$SECONDS
for test in idle scalar workload; do
  rm -f "$build/$test.saif" "$build/$test.bench.saif"
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    wait -n
  done
  "$simulator" +test=$test +period_ns=1.111 +activity="$build/$test.saif" > "$build/$test.log" 2>&1 &
done
wait
echo "power_activity: the three runs took $((SECONDS - start)) s"

# Verilator also writes the bench's package as an empty top scope, which OpenSTA's SAIF reader
# rejects, so every top scope but the bench's is dropped.
for test in idle scalar workload; do
  grep -q "^BENCH PASS" "$build/$test.log" || fail "the $test run did not pass on the netlist (see $build/$test.log)"
  [ -s "$build/$test.saif" ] || fail "the $test run wrote no activity"
  awk '/^ \(INSTANCE / { skip = ($2 != "sauger_fpu_tb") } !skip { print } skip && /^ \)$/ { skip = 0 }' \
    "$build/$test.saif" > "$build/$test.bench.saif" || fail "can't filter $build/$test.saif"
  rm "$build/$test.saif"
  grep -qE '\(TC [1-9]' "$build/$test.bench.saif" || fail "the $test run has no toggle in the design"
  activity[$test]=$build/$test.bench.saif

  # Activity window
  # The SAIF covers the whole run, from time 0 through reset, start-up, the bench's steady
  # window and its closing register reads, so that window is printed beside it.
  duration=$(awk '/^\(DURATION / {gsub(/\)/, "", $2); print $2; exit}' "$build/$test.bench.saif")
  timescale=$(awk '/^\(TIMESCALE / {gsub(/\)/, "", $2); print $2; exit}' "$build/$test.bench.saif")
  [ "$timescale" = 1ps ] && [ -n "$duration" ] || fail "the $test activity has no duration in ps"
  steady_start=$(awk '$2 == "window_start_ns" {print $3}' "$build/$test.log")
  steady_end=$(awk '$2 == "window_end_ns" {print $3}' "$build/$test.log")
  [ -n "$steady_start" ] && [ -n "$steady_end" ] || fail "the $test run printed no window"
  cycles=$(awk '$1 == "cycles" {print $2}' "$build/$test.log")
  echo "WINDOW $test 0 to $(awk -v ps="$duration" 'BEGIN {printf "%.3f", ps / 1000}') ns ($cycles cycles), steady window $steady_start to $steady_end ns"
done

# Power
start=$SECONDS
PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7} LIB_DIR=${LIB_DIR:-${BUILD_DIR:-build}/asap7} \
POWER_CORNER=${POWER_CORNER:-slow} \
POWER_TOP_NETLIST=$build/top.v POWER_TILE_NETLIST=$build/tile.v POWER_TILE_SPEF=$build/tile.spef \
POWER_TOP_SPEF=${top_spef:+$build/top.spef} \
POWER_IDLE=${activity[idle]} POWER_SCALAR=${activity[scalar]} POWER_FULL=${activity[workload]} \
  sta -no_init -no_splash -threads "$threads" -exit scripts/power_ratios.tcl 2>&1 |
  tee "$build/power.log" | grep -E "^(CORNER|PARASITICS|ACTIVITY|POWER|ESTIMATE|TARGET|power_ratios|Error)"
status=${PIPESTATUS[0]}
echo "power_activity: power analysis took $((SECONDS - start)) s"
exit "$status"
