#!/bin/sh
# Build and run the top-level smoke test with Verilator at both bypass depths
set -e
cd "$(dirname "$0")/../.."
status=0
for depth in 1 2; do
  build=build/top/fpu_smoke_depth$depth
  mkdir -p "$build"
  verilator --binary --timing --timescale 1ps/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module fpu_smoke_tb -GBYPASS_DEPTH=$depth --Mdir "$build" -o fpu_smoke_tb \
    rtl/*.sv tests/models/ICGx1_ASAP7_75t_R.v tests/models/fakeregfile_64x64.sv \
    tests/unit/fpu_smoke_tb.sv > "$build/build.log" 2>&1
  echo "BYPASS_DEPTH $depth"
  "$build/fpu_smoke_tb" +verilator+quiet > "$build/run.log" || status=1
  grep -v "Verilog \$finish" "$build/run.log"
  grep "passed, .* failed$" "$build/run.log" | tail -n 1 | grep -q " 0 failed$" || status=1
done
exit $status
