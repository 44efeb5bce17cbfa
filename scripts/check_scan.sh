#!/usr/bin/env bash
# Scan shift simulation of every chain of a stitched netlist, in Icarus Verilog
# Usage: scripts/check_scan.sh LEVEL NETLIST [NETLIST...]
#   e.g. scripts/check_scan.sh sauger_fpu build/sauger_fpu/7_finish.v build/sauger_tile/7_finish.v
#   A NETLIST may also be an OpenROAD database (.odb), which is written out as Verilog first.
#   Output goes to $SCAN_CHECK_DIR (default $BUILD_DIR/scan_check/LEVEL). SCAN_TIMEOUT bounds each
#   tool run in seconds (default 3600).
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "check_scan FAIL: $*"
  exit 1
}

if [ $# -lt 2 ]; then
  echo "usage: $0 LEVEL NETLIST [NETLIST...]"
  fail "missing arguments"
fi
level=$1
shift
for netlist in "$@"; do
  [ -s "$netlist" ] || fail "no netlist $netlist"
done

for tool in python3 yosys iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
[ -d "$platform/lib/NLDM" ] || fail "no ASAP7 platform at $platform"

build=${BUILD_DIR:-build}
out=${SCAN_CHECK_DIR:-$build/scan_check/$level}
limit=${SCAN_TIMEOUT:-3600}
mkdir -p "$out"
out=$(realpath "$out")
rm -f "$out"/{netlist.json,chains.json,stimulus.txt,scan_shift_tb.v,scan_shift.vvp,simulation.log}

# Run one step under the time limit, with its time and peak memory in the step's log
run() {
  local name=$1
  shift
  /usr/bin/time -f "%e s, %M kB" -o "$out/$name.time" timeout "$limit" "$@" > "$out/$name.log" 2>&1
  local status=$?
  echo "$name: $(cat "$out/$name.time" 2>/dev/null | tail -n 1), exit $status"
  if [ $status -eq 124 ]; then
    fail "$name timed out after $limit s"
  elif [ $status -ne 0 ]; then
    tail -n 20 "$out/$name.log"
    fail "$name exited with $status (log $out/$name.log)"
  fi
}

# Netlists
# A database (.odb), such as a level after clock tree synthesis, is written out as Verilog first.
netlists=()
for netlist in "$@"; do
  if [[ $netlist == *.odb ]]; then
    command -v openroad > /dev/null || fail "openroad not found"
    name=$(basename "$netlist" .odb)
    echo "read_db $(realpath "$netlist")" > "$out/$name.tcl"
    echo "write_verilog $out/$name.v" >> "$out/$name.tcl"
    run "write_$name" openroad -exit -no_init -threads 4 "$out/$name.tcl"
    netlists+=("$out/$name.v")
  else
    netlists+=("$(realpath "$netlist")")
  fi
done

# Cell models
# One set serves every level. It is rebuilt when the generator or a hand-written model changes.
shopt -s nullglob
own_models=(tests/models/*.v tests/models/*.sv)
shopt -u nullglob
cells=$build/scan_check/cells
mkdir -p "$cells"
cells=$(realpath "$cells")
stale=0
[ -s "$cells/models.v" ] && [ -s "$cells/roles.json" ] || stale=1
for source in tests/scan/cell_library.py "${own_models[@]}"; do
  [ "$source" -nt "$cells/models.v" ] && stale=1
done
if [ $stale -eq 1 ]; then
  python3 tests/scan/cell_library.py --platform "$platform" --own-models "${own_models[@]}" \
    --verilog "$cells/models.v.$$" --roles "$cells/roles.json.$$" > "$out/cells.log" 2>&1 ||
    { cat "$out/cells.log"; fail "cell models"; }
  mv "$cells/roles.json.$$" "$cells/roles.json"
  mv "$cells/models.v.$$" "$cells/models.v"
fi

# Netlist to JSON for the trace
# Cells are read as black boxes, so only their pin directions matter here. A cell that has no
# model stops the check at this point.
{
  echo "read_verilog -sv -lib $cells/models.v ${own_models[*]}"
  echo "read_verilog ${netlists[*]}"
  echo "hierarchy -check -top $level"
  echo "write_json $out/netlist.json"
} > "$out/netlist.ys"
run netlist yosys -q -s "$out/netlist.ys"

run trace python3 tests/scan/scan_chains.py trace --netlist "$out/netlist.json" \
  --roles "$cells/roles.json" --top "$level" --out "$out"
cat "$out/trace.log"

# Shift
# Every input other than the clocks, scan_en, test_mode and scan_in is held low.
run compile iverilog -g2012 -s scan_shift_tb -o "$out/scan_shift.vvp" \
  "$cells/models.v" "${own_models[@]}" "${netlists[@]}" "$out/scan_shift_tb.v"
# A warning here is a port or width mismatch between a netlist and the models, so it fails.
if grep -qi warning "$out/compile.log"; then
  grep -i warning "$out/compile.log" | head -n 10
  fail "iverilog warnings (log $out/compile.log)"
fi
run simulation vvp -n "$out/scan_shift.vvp"

python3 tests/scan/scan_chains.py check --out "$out" --simulation "$out/simulation.log"
status=$?
if [ $status -eq 0 ]; then
  echo "check_scan PASS"
else
  echo "check_scan FAIL"
fi
exit $status
