{
 "top": "sauger_fpu",
 "files": [
  "rtl/sauger_add_align.sv",
  "rtl/sauger_add_dual_adder.sv",
  "rtl/sauger_add_lane.sv",
  "rtl/sauger_add_lop.sv",
  "rtl/sauger_add_prepare.sv",
  "rtl/sauger_add_round.sv",
  "rtl/sauger_ahb_slave.sv",
  "rtl/sauger_clock_gate.sv",
  "rtl/sauger_feeder.sv",
  "rtl/sauger_fma_adder.sv",
  "rtl/sauger_fma_align.sv",
  "rtl/sauger_fma_booth.sv",
  "rtl/sauger_fma_classify.sv",
  "rtl/sauger_fma_compress42.sv",
  "rtl/sauger_fma_lane.sv",
  "rtl/sauger_fma_lop.sv",
  "rtl/sauger_fma_normalize.sv",
  "rtl/sauger_fma_round.sv",
  "rtl/sauger_fma_shift_left.sv",
  "rtl/sauger_fpu.sv",
  "rtl/sauger_issue_ctrl.sv",
  "rtl/sauger_issue_operand.sv",
  "rtl/sauger_ldb.sv",
  "rtl/sauger_ldb_ram.sv",
  "rtl/sauger_lzc.sv",
  "rtl/sauger_regs.sv",
  "rtl/sauger_regs_core.sv",
  "rtl/sauger_regs_counter.sv",
  "rtl/sauger_result_ctrl.sv",
  "rtl/sauger_result_pipe.sv",
  "rtl/sauger_sync.sv",
  "rtl/sauger_tile.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "hclk",
   "period_ns": 2.5,
   "target_ns": 2.5
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "sauger_fpu_tb",
  "files": [
   "tb/sauger_fp_ref.sv",
   "tb/sauger_fpu_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/fp_directed.hex",
   "tests/cases/fp_random.hex"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=directed",
   "+test=workload",
   "+test=idle",
   "+test=scalar",
   "+test=random +seed=1",
   "+test=ldb",
   "+test=ahb",
   "+test=core_reset",
   "+test=hclk_reset",
   "+test=policy",
   "+test=protocol",
   "+test=random +seed=2"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/sauger_fp.py",
 "macros": [
  "fakeregfile_64x64",
  "sauger_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/sauger_fpu/settings.tcl",
  "sdc": [
   "constraints/sauger_fpu.sdc"
  ]
 },
 "goal": {
  "figure": "bench_results_per_cycle",
  "claimed": 4.0
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Floating-Point Fused Multiply-Add: Reduced Latency for Floating-Point Addition",
   "Design of an ASIC-Based High Speed 32-bit Floating Point Adder"
  ]
 }
}