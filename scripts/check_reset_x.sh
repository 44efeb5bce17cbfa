#!/usr/bin/env bash
# Four-state reset check of sauger_fpu in Icarus Verilog at both bypass depths
# Usage: scripts/check_reset_x.sh [RTL_DIR]   (default rtl, output in $BUILD_DIR/reset_x)
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
build=${BUILD_DIR:-build}/reset_x
mkdir -p "$build"

for tool in iverilog vvp; do
  if ! command -v "$tool" > /dev/null; then
    echo "check_reset_x FAIL: $tool not found"
    exit 1
  fi
done
if ! ls "$rtl"/*.sv > /dev/null 2>&1; then
  echo "check_reset_x FAIL: no RTL in $rtl"
  exit 1
fi

# Build and run both depths side by side
for depth in 1 2; do
  (
    iverilog -g2012 -s reset_x_tb -P reset_x_tb.BYPASS_DEPTH=$depth -o "$build/depth$depth.vvp" \
      "$rtl"/*.sv tests/models/ICGx1_ASAP7_75t_R.v tests/models/fakeregfile_64x64.sv \
      tests/reset/reset_x_tb.sv > "$build/depth$depth.build.log" 2>&1 &&
    vvp -n "$build/depth$depth.vvp" > "$build/depth$depth.run.log" 2>&1
    echo $? > "$build/depth$depth.status"
  ) &
done
wait

status=0
for depth in 1 2; do
  echo "BYPASS_DEPTH $depth"
  if [ ! -s "$build/depth$depth.run.log" ]; then
    tail -n 20 "$build/depth$depth.build.log"
    echo "check_reset_x FAIL: no simulation at depth $depth"
    status=1
    continue
  fi
  grep -E "^(unknown|results|resets|reset_x)" "$build/depth$depth.run.log"
  if [ "$(cat "$build/depth$depth.status")" != 0 ] || ! grep -q "^reset_x PASS" "$build/depth$depth.run.log"; then
    status=1
  fi
done

# Icarus limits worth knowing about, by source line
notes=$(grep -ho "^[^:]*:[0-9]*: sorry" "$build"/depth*.build.log | sort -u | wc -l)
echo "iverilog: $notes source lines with 'sorry' notes (see $build/depth1.build.log)"

if [ $status -eq 0 ]; then
  echo "check_reset_x PASS"
else
  echo "check_reset_x FAIL"
fi
exit $status
