include = "signoff/sauger_tile.limits.toml"
design = "designs/sauger_tile.json"

[files]
synth = "build/sauger_tile/1_synth.v"
odb = "build/sauger_tile/7_finish.odb"
gds = "build/sauger_tile/7_finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/sauger_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sauger_tile.sdc"]

# Tile port budgets from the top's timing table
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "opr_*"
modes = ["func"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.761]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.200]

# In shift the functional ports keep their functional arrival, against the 10 ns clock
[[timing.port]]
name = "opr_*"
modes = ["shift"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = "ctl_*"
modes = ["shift"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 9.650]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Outside shift the scan ports keep the spine budgets of the other tile ports
[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.761]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are mapped in synthesis with SI tied low, and the chain is stitched by location before the clock tree"

# A tiny sum is always exact, so the add lanes never flag underflow, and neither lane divides.
[[allow]]
what = "constant_output"
names = ["res_add_flags[1]", "res_add_flags[3]", "res_add_flags[6]", "res_add_flags[8]", "res_fma_flags[3]", "res_fma_flags[8]"]
reason = "the add lanes' UF and DZ bits and the FMA lanes' DZ bits are constant 0 by IEEE 754"

# The top's bench, which tests the tile where it stands, reads the load buffer's macros
[[macro]]
name = "fakeregfile_64x64"
model = ["tests/models/fakeregfile_64x64.sv"]

# The bench again with probes bound to every clock-gate cell, which the main bench may not do.
# It checks the predicted gate enables in these runs and the test_mode run.
[[extra_bench]]
top = "sauger_fpu_tb"
files = ["rtl/sauger_ahb_slave.sv", "rtl/sauger_feeder.sv", "rtl/sauger_fpu.sv", "rtl/sauger_issue_ctrl.sv", "rtl/sauger_issue_operand.sv", "rtl/sauger_ldb.sv", "rtl/sauger_ldb_ram.sv", "rtl/sauger_regs.sv", "rtl/sauger_regs_core.sv", "rtl/sauger_regs_counter.sv", "rtl/sauger_result_ctrl.sv", "rtl/sauger_result_pipe.sv", "rtl/sauger_sync.sv", "tb/sauger_gate_probe.sv", "tb/sauger_gate_model.sv", "tb/sauger_fp_ref.sv", "tb/sauger_fpu_tb.sv"]
defines = ["SAUGER_GATE_CHECK"]
plusargs = ["+test=test_mode", "+test=policy", "+test=core_reset", "+test=hclk_reset", "+test=random +seed=1", "+test=random +seed=2", "+test=ldb", "+test=protocol", "+test=workload", "+test=scalar", "+test=directed", "+test=idle"]
