#!/bin/sh
# Run the register block unit testbench with Verilator and, four-state, with Icarus, at two hclk
# phase offsets each
set -e
cd "$(dirname "$0")/../.."
build=build/ldbregs/regs_tb
mkdir -p "$build"
sources="rtl/sauger_regs.sv rtl/sauger_ahb_slave.sv rtl/sauger_regs_core.sv rtl/sauger_regs_counter.sv
  rtl/sauger_sync.sv rtl/sauger_clock_gate.sv tests/models/ICGx1_ASAP7_75t_R.v tests/unit/regs_tb.sv"

verilator --binary --timing --timescale 1ps/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --top-module regs_tb --Mdir "$build/verilator" -o regs_tb $sources > "$build/verilator.log"

# Icarus cannot yet order the constant selects of always_comb and says so; the warning is harmless
iverilog -g2012 -s regs_tb -o "$build/regs_tb.vvp" $sources 2> "$build/icarus.log"

# Verilator adds its own line after $finish, so we judge the bench's last line
status=0
for offset in 0 733; do
  "$build/verilator/regs_tb" +verilator+quiet +hclk_offset=$offset > "$build/run_verilator_$offset.log"
  vvp -n "$build/regs_tb.vvp" +hclk_offset=$offset > "$build/run_icarus_$offset.log"
  for simulator in verilator icarus; do
    echo "$simulator, hclk offset $offset ps:"
    grep -v '^- ' "$build/run_${simulator}_$offset.log"
    grep -v '^- ' "$build/run_${simulator}_$offset.log" | tail -n 1 | grep -Eq '^[0-9]+ passed, 0 failed$' || status=1
  done
done
exit $status
