#!/usr/bin/env bash
# The top-level bench in a build that the signoff bench does not make: the design at
# BYPASS_DEPTH 2, with the synchronizer model that takes a rising input one cycle late at random,
# and with the gate probes and checker. One build serves both, to keep the CI time down.
# Usage: tests/bench/run_variants.sh   (output in $BUILD_DIR/bench_variants)
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build}/bench_variants
threads=${THREADS:-2}
mkdir -p "$build"

for tool in verilator python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_variants FAIL: $tool not found"
    exit 1
  fi
done

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if [ -z "$rtl" ] || [[ $rtl != *rtl/sauger_sync.sv* ]]; then
  echo "run_variants FAIL: no RTL list with rtl/sauger_sync.sv in design.json"
  exit 1
fi
rtl=${rtl//rtl\/sauger_sync.sv/tests\/bench\/sauger_sync_jitter.sv}

rm -f "$build/obj/bench"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -O1 \
  -j "$threads" -DSAUGER_GATE_CHECK -DSAUGER_BYPASS_DEPTH=2 --Mdir "$build/obj" \
  --top-module sauger_fpu_tb -o bench \
  tests/models/ICGx1_ASAP7_75t_R.v tests/models/fakeregfile_64x64.sv $rtl \
  tb/sauger_gate_probe.sv tb/sauger_gate_model.sv tb/sauger_fp_ref.sv tb/sauger_fpu_tb.sv \
  > "$build/build.log" 2>&1
if [ ! -x "$build/obj/bench" ]; then
  tail -n 20 "$build/build.log"
  echo "run_variants FAIL: the bench did not build"
  exit 1
fi

# Stage-2 bypass in the directed, random, protocol and workload runs, the test_mode run at depth 2,
# and the resets with late releases. Every run takes the late releases, because any run may
# meet one at start-up.
runs=(
  "+test=directed"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=protocol"
  "+test=workload"
  "+test=test_mode"
  "+test=core_reset +seed=1 +verilator+seed+1"
  "+test=core_reset +seed=2 +verilator+seed+2"
  "+test=core_reset +seed=3 +verilator+seed+3"
  "+test=hclk_reset +verilator+seed+4"
  "+test=policy +verilator+seed+5"
  "+test=ahb +verilator+seed+6"
  "+test=snapshot_reset +verilator+seed+7"
)

# A run passes when its last line of its own is BENCH PASS and no line says BENCH FAIL
status=0
index=0
for run in "${runs[@]}"; do
  index=$((index + 1))
  log="$build/run$index.log"
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/bench" $run +bypass_depth=2 +release_jitter +period_ns=1.111 > "$log" 2>&1
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    verdict=pass
  else
    verdict=FAIL
    status=1
  fi
  echo "$verdict  $run"
  grep -E "^(BENCH FAIL|gate checker|late releases|FIGURE results_per_cycle)" "$log" | head -n 4 |
    sed 's/^/      /'
done

if [ $status -eq 0 ]; then
  echo "run_variants PASS"
else
  echo "run_variants FAIL"
fi
exit $status
