#!/usr/bin/env bash
# Flat timing across the tile boundary, one OpenSTA session a corner
# Usage: scripts/flat_timing.sh [sauger_fpu|sauger_tile]   (output in $BUILD_DIR/flat_timing)
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:-sauger_fpu}
build=${BUILD_DIR:-build}
out=${FLAT_TIMING_OUT:-$build/flat_timing}
if [ "$level" = sauger_tile ]; then
  out=${FLAT_TIMING_OUT:-$build/flat_timing/sauger_tile}
fi
time_limit=${FLAT_TIMING_LIMIT:-1800}
mkdir -p "$out"
rm -f "$out"/{slow,fast}.{figures,log,time,status,paths.rpt} "$out/summary.txt"

fail() {
  echo "flat_timing FAIL: $1" | tee "$out/summary.txt"
  exit 2
}

case $level in
  sauger_fpu | sauger_tile) ;;
  *) fail "unknown level $level" ;;
esac
for tool in sta timeout /usr/bin/time; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# Inputs
# A missing netlist or SDC stops the run here. A missing SPEF is left to the sessions, which
# then fail on it and on the nets that it leaves unannotated, but still report the rest.
export FLAT_LEVEL=$level
export FLAT_SDC=${FLAT_SDC:-constraints/$level.sdc}
export TILE_NETLIST=${TILE_NETLIST:-$build/sauger_tile/7_finish.v}
export TILE_SPEF=${TILE_SPEF:-$build/sauger_tile/7_finish.spef}
export TOP_NETLIST=${TOP_NETLIST:-$build/sauger_fpu/7_finish.v}
export TOP_SPEF=${TOP_SPEF:-$build/sauger_fpu/7_finish.spef}
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
export LIB_DIR=${LIB_DIR:-$build/asap7}
export FLAT_OUT=$out
required=("$TILE_NETLIST" "$FLAT_SDC")
if [ "$level" = sauger_fpu ]; then
  required+=("$TOP_NETLIST")
fi
for file in "${required[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# Both sessions read copies taken at one moment, because the flow may rewrite a level's views
# while the sessions run, and a SPEF read half-written fails only as a syntax error.
mkdir -p "$out/inputs"
rm -f "$out"/inputs/*
sources=()
for name in TILE_NETLIST TILE_SPEF TOP_NETLIST TOP_SPEF; do
  file=${!name}
  if [ -f "$file" ] && { [ "$level" = sauger_fpu ] || [[ $name == TILE_* ]]; }; then
    copy=$out/inputs/$(basename "$(dirname "$file")")_$(basename "$file")
    cp "$file" "$copy" || fail "cannot copy $file"
    sources+=("$file")
    export "$name=$copy"
  fi
done

# The tile alone is timed in its functional mode, with the scan controls held low.
if [ "$level" = sauger_tile ]; then
  export SIGNOFF_MODE=func
fi

# Sessions
# Each corner gets its own session, because OpenSTA mixes corners in clock latencies when
# several are loaded. Both run side by side on one thread each.
for corner in slow fast; do
  (
    FLAT_CORNER=$corner /usr/bin/time -f "%e %M" -o "$out/$corner.time" \
      timeout "$time_limit" sta -no_init -exit scripts/flat_timing.tcl > "$out/$corner.log" 2>&1
    echo $? > "$out/$corner.status"
  ) &
done
wait

# Summary
# A session counts only if it ended by itself and wrote its last figure.
{
  echo "flat timing of $level: $(date -u '+%Y-%m-%d %H:%M') UTC"
  echo "inputs: ${sources[*]} $FLAT_SDC"
  echo "setup at slow, hold at fast, clock arrival midway between early and late"
  for corner in slow fast; do
    [ -f "$out/$corner.figures" ] && cat "$out/$corner.figures"
    status=$(cat "$out/$corner.status" 2> /dev/null || echo none)
    seconds=""
    memory=""
    read -r seconds memory < <(tail -n 1 "$out/$corner.time" 2> /dev/null) || true
    if [ "$status" = 124 ]; then
      printf "%-6s %-26s %12s  %s\n" "$corner" session "timeout" fail
    elif [ "$status" != 0 ]; then
      printf "%-6s %-26s %12s  %s\n" "$corner" session "exit_$status" fail
    elif ! awk '$2 == "complete" && $3 == "yes"' "$out/$corner.figures" 2> /dev/null | grep -q .; then
      printf "%-6s %-26s %12s  %s\n" "$corner" session incomplete fail
    fi
    printf "%-6s %-26s %12s  %s\n" "$corner" session_seconds "${seconds:--}" info
    printf "%-6s %-26s %12s  %s\n" "$corner" session_memory_mb "$(( ${memory:-0} / 1024 ))" info
  done
} > "$out/summary.txt"

failed=$(awk '$4 == "fail"' "$out/summary.txt" | wc -l)
if [ "$failed" -eq 0 ]; then
  echo "flat_timing PASS" >> "$out/summary.txt"
else
  echo "flat_timing FAIL: $failed failing lines" >> "$out/summary.txt"
fi
cat "$out/summary.txt"
[ "$failed" -eq 0 ]
