// Lane tile: lanes 2c and 2c+1 of one FMA pipe and of one add pipe
module sauger_tile (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        scan_in,
  output logic        scan_out,
  input  logic        ctl_fma_gate_en,
  input  logic        ctl_add_gate_en,
  input  logic        ctl_fma_iso_en,
  input  logic [1:0]  ctl_fma_valid,
  input  logic [2:0]  ctl_fma_op,
  input  logic [1:0]  ctl_fma_rm,
  input  logic        ctl_fma_long,
  input  logic        ctl_fma_late,
  input  logic [63:0] opr_fma_a,
  input  logic [63:0] opr_fma_b,
  input  logic [63:0] opr_fma_c,
  input  logic [1:0]  ctl_add_valid,
  input  logic        ctl_add_op,
  input  logic [1:0]  ctl_add_rm,
  input  logic [63:0] opr_add_a,
  input  logic [63:0] opr_add_b,
  output logic [63:0] res_fma_data,
  output logic [9:0]  res_fma_flags,
  output logic [63:0] res_add_data,
  output logic [9:0]  res_add_flags
);

  // The scan chain is stitched into the netlist after synthesis, so scan_in and scan_en have no
  // load here and scan_out is held low until then.
  assign scan_out = 1'b0;

  // FMA lanes
  sauger_fma_lane u_fma_even (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .gate_en   (ctl_fma_gate_en),
    .iso_en    (ctl_fma_iso_en),
    .in_valid  (ctl_fma_valid[0]),
    .in_op     (ctl_fma_op),
    .in_rm     (ctl_fma_rm),
    .in_long   (ctl_fma_long),
    .in_late   (ctl_fma_late),
    .in_a      (opr_fma_a[31:0]),
    .in_b      (opr_fma_b[31:0]),
    .in_c      (opr_fma_c[31:0]),
    .res_data  (res_fma_data[31:0]),
    .res_flags (res_fma_flags[4:0])
  );

  sauger_fma_lane u_fma_odd (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .gate_en   (ctl_fma_gate_en),
    .iso_en    (ctl_fma_iso_en),
    .in_valid  (ctl_fma_valid[1]),
    .in_op     (ctl_fma_op),
    .in_rm     (ctl_fma_rm),
    .in_long   (ctl_fma_long),
    .in_late   (ctl_fma_late),
    .in_a      (opr_fma_a[63:32]),
    .in_b      (opr_fma_b[63:32]),
    .in_c      (opr_fma_c[63:32]),
    .res_data  (res_fma_data[63:32]),
    .res_flags (res_fma_flags[9:5])
  );

  // Add lanes
  sauger_add_lane u_add_even (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .gate_en   (ctl_add_gate_en),
    .in_valid  (ctl_add_valid[0]),
    .in_op     (ctl_add_op),
    .in_rm     (ctl_add_rm),
    .in_a      (opr_add_a[31:0]),
    .in_b      (opr_add_b[31:0]),
    .res_data  (res_add_data[31:0]),
    .res_flags (res_add_flags[4:0])
  );

  sauger_add_lane u_add_odd (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .gate_en   (ctl_add_gate_en),
    .in_valid  (ctl_add_valid[1]),
    .in_op     (ctl_add_op),
    .in_rm     (ctl_add_rm),
    .in_a      (opr_add_a[63:32]),
    .in_b      (opr_add_b[63:32]),
    .res_data  (res_add_data[63:32]),
    .res_flags (res_add_flags[9:5])
  );

endmodule
