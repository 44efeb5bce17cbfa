include = ["signoff/sauger_fpu.limits.toml", "signoff/sauger_fpu.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/sauger_fpu/1_synth.v"
odb = "build/sauger_fpu/7_finish.odb"
gds = "build/sauger_fpu/7_finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/sauger_fpu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sauger_fpu_shift.sdc"]

# Port budgets beyond the specification's: the AHB reset, scan ports held still in func, and
# the functional ports at their functional arrival against the 10 ns shift clock
[[timing.port]]
name = "hresetn"
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "rf_*"
modes = ["shift"]
input_ns = [0.0, 0.610]

[[timing.port]]
name = "iss_*"
modes = ["shift"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = "ld_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[macro]]
name = "fakeregfile_64x64"
model = ["tests/models/fakeregfile_64x64.sv"]

[[macro]]
name = "sauger_tile"
lef = "build/sauger_fpu/sauger_tile.lef"
gds = "build/sauger_tile/7_finish.gds"
lib = { slow = "build/sauger_tile/sauger_tile_slow.lib", typical = "build/sauger_tile/sauger_tile_typical.lib", fast = "build/sauger_tile/sauger_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are mapped in synthesis with SI tied low, and the nine chains are stitched by location before the clock tree"

# A tiny sum is always exact, so the add lanes never flag underflow, and neither lane divides.
[[allow]]
what = "constant_output"
names = ["res_add0_flags[1]", "res_add0_flags[3]", "res_add0_flags[6]", "res_add0_flags[8]", "res_add0_flags[11]", "res_add0_flags[13]", "res_add0_flags[16]", "res_add0_flags[18]", "res_add0_flags[21]", "res_add0_flags[23]", "res_add0_flags[26]", "res_add0_flags[28]", "res_add0_flags[31]", "res_add0_flags[33]", "res_add0_flags[36]", "res_add0_flags[38]", "res_add1_flags[1]", "res_add1_flags[3]", "res_add1_flags[6]", "res_add1_flags[8]", "res_add1_flags[11]", "res_add1_flags[13]", "res_add1_flags[16]", "res_add1_flags[18]", "res_add1_flags[21]", "res_add1_flags[23]", "res_add1_flags[26]", "res_add1_flags[28]", "res_add1_flags[31]", "res_add1_flags[33]", "res_add1_flags[36]", "res_add1_flags[38]", "res_fma0_flags[3]", "res_fma0_flags[8]", "res_fma0_flags[13]", "res_fma0_flags[18]", "res_fma0_flags[23]", "res_fma0_flags[28]", "res_fma0_flags[33]", "res_fma0_flags[38]", "res_fma1_flags[3]", "res_fma1_flags[8]", "res_fma1_flags[13]", "res_fma1_flags[18]", "res_fma1_flags[23]", "res_fma1_flags[28]", "res_fma1_flags[33]", "res_fma1_flags[38]"]
reason = "the add lanes' UF and DZ bits and the FMA lanes' DZ bits are constant 0 by IEEE 754"

# Registers are word-aligned 32-bit words with at most ten bits behind them.
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "byte offsets of word-aligned registers, HTRANS[0] (NONSEQ and SEQ are both transfers), and write-data bits with no register bit behind them (policy bits 6 and 7 are reserved)"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.gen_policy[*].gen_sync.u_sync.d_reg", "u_regs.request_reg", "u_regs.acknowledge_reg", "ld_ready_reg"]
reason = "policy bits and the snapshot request cross into core_clk, and the acknowledge and the core's reset state into hclk, each through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.stage[*]_reg"]
modes = ["func"]
reason = "core_rst_n may change at any time and is asserted and released on core_clk edges by a three-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_word[*]_reg"]
to = ["u_regs.snapshot[*]_reg"]
reason = "the counter select is held by the request handshake; the snapshot loads only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot[*]_reg"]
to = ["u_regs.u_ahb.read_data[*]_reg"]
reason = "the snapshot loads once per request, as the acknowledge rises, and holds until the core sees the next request, which hclk raises only after the acknowledge has fallen and, after hresetn, only once six hclk cycles have let the acknowledge of a dropped request show; the read data loads only after the synchronized acknowledge, and the core reset clears neither the request synchronizer nor the acknowledge"

# The bench again with probes bound to every clock-gate cell, which the main bench may not do.
# It checks the predicted gate enables in these runs and the test_mode run.
[[extra_bench]]
top = "sauger_fpu_tb"
files = ["tb/sauger_gate_probe.sv", "tb/sauger_gate_model.sv", "tb/sauger_fp_ref.sv", "tb/sauger_fpu_tb.sv"]
defines = ["SAUGER_GATE_CHECK"]
plusargs = ["+test=test_mode", "+test=policy", "+test=core_reset", "+test=hclk_reset", "+test=random +seed=1", "+test=random +seed=2", "+test=ldb", "+test=protocol", "+test=workload", "+test=scalar", "+test=directed", "+test=idle", "+test=snapshot_reset"]
