#!/bin/bash
# Build the FMA lane testbench with Verilator and run it under every gating and isolation policy
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/fma/unit}
directed=$root/tests/cases/fp_directed.hex
random=$root/tests/cases/fp_random.hex
extra=$build/fma_random.hex
count=${FMA_LANE_EXTRA:-20000}

for file in "$directed" "$random"; do
  if [ ! -f "$file" ]; then
    echo "missing vector file $file"
    exit 1
  fi
done

mkdir -p "$build"

# More random operations from the reference model, weighted toward cancellation, subnormals and
# the ends of the exponent range
python3 - "$root" "$extra" "$count" <<'PYTHON'
import random
import sys

sys.path.insert(0, sys.argv[1])
from model import sauger_fp

SPECIALS = [0x00000000, 0x7F800000, 0x7FC00000, 0x7F800001, 0x00000001, 0x007FFFFF, 0x00800000,
            0x7F7FFFFF, 0x3F800000]
generator = random.Random(20251)


def operand():
    sign = generator.getrandbits(1) << 31
    pick = generator.random()
    if pick < 0.05:
        return sign | generator.choice(SPECIALS)
    if pick < 0.20:
        return sign | generator.getrandbits(23)
    if pick < 0.35:
        return sign | (generator.randint(1, 40) << 23) | generator.getrandbits(23)
    if pick < 0.45:
        return sign | (generator.randint(200, 254) << 23) | generator.getrandbits(23)
    return sign | (generator.randint(1, 254) << 23) | generator.getrandbits(23)


def near(value):
    exponent = (value >> 23) & 0xFF
    step = generator.choice([0, 0, 1, -1, 2, -2, 24, 25, 26, -24, -25, 48, 50, -48,
                             generator.randint(-30, 30)])
    exponent = min(max(exponent + step, 0), 254)
    fraction = value & 0x7FFFFF
    if generator.random() < 0.5:
        fraction = (fraction + generator.randint(-8, 8)) & 0x7FFFFF
    else:
        fraction = generator.getrandbits(23)
    return (generator.getrandbits(1) << 31) | (exponent << 23) | fraction


with open(sys.argv[2], "w") as out:
    out.write("// random FMA lane operations from model/sauger_fp.py\n")
    for _ in range(int(sys.argv[3])):
        op = generator.randrange(8)
        rm = generator.randrange(4)
        a = operand()
        b = operand()
        if op < 4 and generator.random() < 0.3:
            product, _ = sauger_fp.mul(a, b, generator.randrange(4))
            c = product ^ 0x80000000 if generator.random() < 0.5 else near(product)
            c = (c + generator.randint(-3, 3)) & 0xFFFFFFFF
        elif op >= 6 and generator.random() < 0.4:
            c = near(a)
        else:
            c = operand()
        result, flags = sauger_fp.fma_pipe(op, a, b, c, rm)
        out.write(f"{op:x}{rm:x}{a:08x}{b:08x}{c:08x}{result:08x}{flags:02x}\n")
PYTHON

verilator --binary --timing -j 4 -Wno-fatal --top-module fma_lane_tb \
  --Mdir "$build/obj" -o fma_lane_tb \
  "$root/tests/models/ICGx1_ASAP7_75t_R.v" \
  "$root/rtl/sauger_clock_gate.sv" \
  "$root/rtl/sauger_lzc.sv" \
  "$root"/rtl/sauger_fma_*.sv \
  "$root/tests/unit/fma_lane_tb.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

vectors="+directed=$directed +random=$random +extra=$extra"
status=0
signatures=()
for policy in "" "+gating_off" "+isolation_off" "+gating_off +isolation_off"; do
  log="$build/run${policy// /}.log"
  "$build/obj/fma_lane_tb" $vectors $policy "$@" > "$log" 2>&1 || true
  grep -E "^(FAIL|loaded|operations|late|hold|gate_en)" "$log" | head -30
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" || echo "no summary")
  echo "policy [${policy:-default}]: $summary"
  case $summary in
    *" passed, 0 failed") ;;
    *) status=1 ;;
  esac
  signatures+=("$(grep -o "signature [0-9a-f]*" "$log" || echo none)")
done

# The policies may change power, never a result or the cycle it appears in.
if [ "$(printf '%s\n' "${signatures[@]}" | sort -u | wc -l)" -ne 1 ]; then
  echo "FAIL result signatures differ between policies: ${signatures[*]}"
  status=1
else
  echo "all policies give ${signatures[0]}"
fi
exit $status
