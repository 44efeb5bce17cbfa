rtl/sauger_clock_gate.sv
rtl/sauger_sync.sv
rtl/sauger_regs_counter.sv
rtl/sauger_regs_core.sv
rtl/sauger_ahb_slave.sv
rtl/sauger_regs.sv
rtl/sauger_ldb_ram.sv
rtl/sauger_ldb.sv
rtl/sauger_issue_operand.sv
rtl/sauger_issue_ctrl.sv
rtl/sauger_feeder.sv
rtl/sauger_result_pipe.sv
rtl/sauger_result_ctrl.sv
rtl/sauger_fpu.sv
