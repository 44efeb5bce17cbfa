#!/bin/sh
# Run the load-data buffer unit testbench with Verilator and, four-state, with Icarus
set -e
cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build/unit/ldb}
mkdir -p "$build"
sources="rtl/sauger_ldb.sv rtl/sauger_ldb_ram.sv rtl/sauger_clock_gate.sv
  tests/models/ICGx1_ASAP7_75t_R.v tests/models/fakeregfile_64x64.sv tests/unit/ldb_tb.sv"

verilator --binary --timing --timescale 1ps/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module ldb_tb --Mdir "$build/verilator" -o ldb_tb $sources > "$build/verilator.log"
"$build/verilator/ldb_tb" +verilator+quiet > "$build/run_verilator.log"

iverilog -g2012 -s ldb_tb -o "$build/ldb_tb.vvp" $sources 2> "$build/icarus.log"
vvp -n "$build/ldb_tb.vvp" > "$build/run_icarus.log"

# Verilator adds its own line after $finish, so we judge the bench's last line
status=0
for simulator in verilator icarus; do
  echo "$simulator:"
  grep -v '^- ' "$build/run_$simulator.log"
  grep -v '^- ' "$build/run_$simulator.log" | tail -n 1 | grep -Eq '^[1-9][0-9]* passed, 0 failed$' || status=1
done
exit $status
