#!/bin/sh
# Build and run the add lane testbench on the reference model's vectors
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/add_lane}
directed=${ADD_LANE_DIRECTED:-$root/tests/cases/fp_directed.hex}
random=${ADD_LANE_RANDOM:-$root/tests/cases/fp_random.hex}
extra=$build/add_random.hex

for file in "$directed" "$random"; do
  if [ ! -f "$file" ]; then
    echo "missing vector file $file"
    exit 1
  fi
done

mkdir -p "$build"

# Random add and subtract pairs from the model, each in all four rounding modes
python3 - "$root" "$extra" <<'PYTHON'
import random
import sys

sys.path.insert(0, sys.argv[1])
from model import sauger_fp

PAIRS = 15000
EDGE_EXPONENTS = [0, 1, 2, 3, 24, 25, 26, 27, 252, 253, 254]
PATTERNS = [0x00000000, 0x00000001, 0x00000003, 0x003FFFFF, 0x00400000, 0x007FFFFF, 0x00800000,
            0x00800001, 0x00FFFFFF, 0x33800000, 0x3F7FFFFF, 0x3F800000, 0x3F800001, 0x4B800000,
            0x7EFFFFFF, 0x7F000000, 0x7F7FFFFF, 0x7F800000, 0x7F800001, 0x7FA00000, 0x7FC00000]

generator = random.Random(1)


def draw():
    choice = generator.random()
    sign = generator.getrandbits(1) << 31
    if choice < 0.2:
        return sign | generator.choice(PATTERNS)
    if choice < 0.4:
        return sign | (generator.choice(EDGE_EXPONENTS) << 23) | generator.getrandbits(23)
    return generator.getrandbits(32)


def neighbour(first):
    exponent = (first >> 23) & 0xFF
    exponent = min(254, max(0, exponent + generator.choice([0, 0, 1, -1, 2, -2])))
    fraction = (first ^ generator.getrandbits(generator.choice([1, 2, 4, 8, 16, 23]))) & 0x7FFFFF
    return (generator.getrandbits(1) << 31) | (exponent << 23) | fraction


with open(sys.argv[2], "w") as output:
    output.write("// add and subtract vectors drawn by run_add_lane.sh from model/sauger_fp.py\n")
    for _ in range(PAIRS):
        a = draw()
        b = neighbour(a) if generator.random() < 0.5 else draw()
        op = generator.getrandbits(1)
        for rm in range(4):
            result, flags = sauger_fp.add_pipe(op, a, b, rm)
            output.write(f"{6 + op:01x}{rm:01x}{a:08x}{0:08x}{b:08x}{result:08x}{flags:02x}\n")
PYTHON

verilator --binary --timing -j 4 --Mdir "$build" --top-module add_lane_tb -o add_lane_tb \
  "$root/tests/models/ICGx1_ASAP7_75t_R.v" \
  "$root/rtl/sauger_clock_gate.sv" \
  "$root"/rtl/sauger_add_*.sv \
  "$root/tests/unit/add_lane_tb.sv" > "$build/build.log" 2>&1 || {
  tail -n 30 "$build/build.log"
  exit 1
}

"$build/add_lane_tb" +directed="$directed" +random="$random" +extra="$extra" | tee "$build/run.log"

# The run passes only on its summary line with no failure
grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1 | grep -Eq '^[1-9][0-9]* passed, 0 failed$'
