// Sauger-FPU execution cluster.
// The spine between the two tile rows holds the ten operand feeders, the issue and result-bus
// control, the load-data buffer and the register block. Tiles 0 to 3 (north) carry FMA0 and ADD0,
// tiles 4 to 7 (south) FMA1 and ADD1, and tile c of either row holds lanes 2c and 2c+1.
module sauger_fpu #(
  parameter int BYPASS_DEPTH = 1
) (
  // Clocks, resets and test
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  // Issue
  input  logic         iss_fma0_valid,
  input  logic [2:0]   iss_fma0_op,
  input  logic [1:0]   iss_fma0_rm,
  input  logic [5:0]   iss_fma0_tag,
  input  logic         iss_fma0_scalar,
  input  logic [3:0]   iss_fma0_src_a,
  input  logic [3:0]   iss_fma0_src_b,
  input  logic [3:0]   iss_fma0_src_c,
  input  logic         iss_fma1_valid,
  input  logic [2:0]   iss_fma1_op,
  input  logic [1:0]   iss_fma1_rm,
  input  logic [5:0]   iss_fma1_tag,
  input  logic         iss_fma1_scalar,
  input  logic [3:0]   iss_fma1_src_a,
  input  logic [3:0]   iss_fma1_src_b,
  input  logic [3:0]   iss_fma1_src_c,
  input  logic         iss_add0_valid,
  input  logic         iss_add0_op,
  input  logic [1:0]   iss_add0_rm,
  input  logic [5:0]   iss_add0_tag,
  input  logic         iss_add0_scalar,
  input  logic [3:0]   iss_add0_src_a,
  input  logic [3:0]   iss_add0_src_b,
  input  logic         iss_add1_valid,
  input  logic         iss_add1_op,
  input  logic [1:0]   iss_add1_rm,
  input  logic [5:0]   iss_add1_tag,
  input  logic         iss_add1_scalar,
  input  logic [3:0]   iss_add1_src_a,
  input  logic [3:0]   iss_add1_src_b,
  input  logic         iss_ldb_valid,
  input  logic [5:0]   iss_ldb_entry,
  input  logic         iss_ldb_release,

  // Register-file operands
  input  logic [255:0] rf_fma0_a,
  input  logic [255:0] rf_fma0_b,
  input  logic [255:0] rf_fma0_c,
  input  logic [255:0] rf_fma1_a,
  input  logic [255:0] rf_fma1_b,
  input  logic [255:0] rf_fma1_c,
  input  logic [255:0] rf_add0_a,
  input  logic [255:0] rf_add0_b,
  input  logic [255:0] rf_add1_a,
  input  logic [255:0] rf_add1_b,

  // Result buses
  output logic         res_fma0_valid,
  output logic [5:0]   res_fma0_tag,
  output logic         res_fma0_scalar,
  output logic [255:0] res_fma0_data,
  output logic [39:0]  res_fma0_flags,
  output logic         res_fma1_valid,
  output logic [5:0]   res_fma1_tag,
  output logic         res_fma1_scalar,
  output logic [255:0] res_fma1_data,
  output logic [39:0]  res_fma1_flags,
  output logic         res_add0_valid,
  output logic [5:0]   res_add0_tag,
  output logic         res_add0_scalar,
  output logic [255:0] res_add0_data,
  output logic [39:0]  res_add0_flags,
  output logic         res_add1_valid,
  output logic [5:0]   res_add1_tag,
  output logic         res_add1_scalar,
  output logic [255:0] res_add1_data,
  output logic [39:0]  res_add1_flags,

  // Load data
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [5:0]   ld_entry,
  input  logic [7:0]   ld_lanes,
  input  logic [255:0] ld_data,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp
);

  logic                    core_reset_n;

  logic [9:0]              select_rf;
  logic [9:0]              select_ldb;
  logic [9:0][3:0]         select_bus1;
  logic [9:0][3:0]         select_bus2;
  logic [9:0][7:0]         lane_enable;
  logic [9:0][255:0]       operand;

  logic [3:0]              issue_accepted;
  logic [1:0]              fma_long_latency;
  logic [1:0][7:0]         fma_valid;
  logic [1:0][2:0]         fma_op_e1;
  logic [1:0][1:0]         fma_rm_e1;
  logic [1:0]              fma_long_e1;
  logic [1:0]              fma_late_e1;
  logic [1:0][7:0]         add_valid;
  logic [1:0]              add_op_a1;
  logic [1:0][1:0]         add_rm_a1;

  logic [1:0]              fma_e2_valid;
  logic [1:0]              fma_e2_scalar;
  logic [3:0]              result_valid;
  logic [3:0][5:0]         result_tag;
  logic [3:0]              result_scalar;
  logic [3:0]              bus_scalar_stage1;
  logic [3:0]              bus_scalar_stage2;
  logic [3:0][255:0]       bus_data;
  logic [3:0][255:0]       stage2_data;

  logic [1:0][3:0][63:0]   fma_result_data;
  logic [1:0][3:0][9:0]    fma_result_flags;
  logic [1:0][3:0][63:0]   add_result_data;
  logic [1:0][3:0][9:0]    add_result_flags;
  logic [7:0]              tile_scan_out;

  logic                    ld_fire;
  logic                    ldb_read_valid;
  logic [255:0]            ldb_read_data;
  logic [7:0]              ldb_read_lanes;
  logic                    ldb_overwrite_error;
  logic                    ldb_read_error;
  logic [6:0]              ldb_occupancy;

  logic [5:0]              error_events;
  logic                    event_ldb_write;
  logic                    event_ldb_read;
  logic [3:0]              gate_en;
  logic [1:0]              iso_en;

  // Core reset
  // The synchronizer has no reset of its own. Its last stage is the internal reset of every
  // core-domain flop and is also ld_ready, so no port accepts anything while that reset acts.
  sauger_sync #(
    .STAGES    (3),
    .HAS_RESET (1'b0)
  ) u_reset_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_reset_n)
  );

  assign ld_ready = core_reset_n;

  // Scan chains are stitched after synthesis
  assign scan_out = 9'd0;

  // Issue control
  sauger_issue_ctrl #(
    .BYPASS_DEPTH (BYPASS_DEPTH)
  ) u_issue (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .test_mode           (test_mode),
    .issue_valid         ({iss_add1_valid, iss_add0_valid, iss_fma1_valid, iss_fma0_valid}),
    .issue_scalar        ({iss_add1_scalar, iss_add0_scalar, iss_fma1_scalar, iss_fma0_scalar}),
    .issue_rm            ({iss_add1_rm, iss_add0_rm, iss_fma1_rm, iss_fma0_rm}),
    .fma_op              ({iss_fma1_op, iss_fma0_op}),
    .add_op              ({iss_add1_op, iss_add0_op}),
    .source              ({iss_add1_src_b, iss_add1_src_a, iss_add0_src_b, iss_add0_src_a,
                           iss_fma1_src_c, iss_fma1_src_b, iss_fma1_src_a,
                           iss_fma0_src_c, iss_fma0_src_b, iss_fma0_src_a}),
    .fma_e2_valid        (fma_e2_valid),
    .fma_e2_scalar       (fma_e2_scalar),
    .bus_scalar_stage1   (bus_scalar_stage1),
    .bus_scalar_stage2   (bus_scalar_stage2),
    .ldb_lanes           (ldb_read_lanes),
    .ldb_transfer        (ld_fire),
    .ldb_read_request    (ldb_read_valid),
    .ldb_overwrite_error (ldb_overwrite_error),
    .ldb_read_error      (ldb_read_error),
    .select_rf           (select_rf),
    .select_ldb          (select_ldb),
    .select_bus1         (select_bus1),
    .select_bus2         (select_bus2),
    .lane_enable         (lane_enable),
    .issue_accepted      (issue_accepted),
    .fma_long_latency    (fma_long_latency),
    .fma_valid           (fma_valid),
    .fma_op_e1           (fma_op_e1),
    .fma_rm_e1           (fma_rm_e1),
    .fma_long_e1         (fma_long_e1),
    .fma_late_e1         (fma_late_e1),
    .add_valid           (add_valid),
    .add_op_a1           (add_op_a1),
    .add_rm_a1           (add_rm_a1),
    .error_events        (error_events),
    .event_ldb_write     (event_ldb_write),
    .event_ldb_read      (event_ldb_read)
  );

  // Operand feeders
  sauger_feeder #(
    .BYPASS_DEPTH (BYPASS_DEPTH)
  ) u_feed_fma0_a (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .select_rf   (select_rf[0]),
    .select_ldb  (select_ldb[0]),
    .select_bus1 (select_bus1[0]),
    .select_bus2 (select_bus2[0]),
    .lane_enable (lane_enable[0]),
    .rf_data     (rf_fma0_a),
    .ldb_data    (ldb_read_data),
    .bus1_data   (bus_data),
    .bus2_data   (stage2_data),
    .operand     (operand[0])
  );

  sauger_feeder #(
    .BYPASS_DEPTH (BYPASS_DEPTH)
  ) u_feed_fma0_b (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .select_rf   (select_rf[1]),
    .select_ldb  (select_ldb[1]),
    .select_bus1 (select_bus1[1]),
    .select_bus2 (select_bus2[1]),
    .lane_enable (lane_enable[1]),
    .rf_data     (rf_fma0_b),
    .ldb_data    (ldb_read_data),
    .bus1_data   (bus_data),
    .bus2_data   (stage2_data),
    .operand     (operand[1])
  );

  sauger_feeder #(
    .BYPASS_DEPTH (BYPASS_DEPTH)
  ) u_feed_fma0_c (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .select_rf   (select_rf[2]),
    .select_ldb  (select_ldb[2]),
    .select_bus1 (select_bus1[2]),
    .select_bus2 (select_bus2[2]),
    .lane_enable (lane_enable[2]),
    .rf_data     (rf_fma0_c),
    .ldb_data    (ldb_read_data),
    .bus1_data   (bus_data),
    .bus2_data   (stage2_data),
    .operand     (operand[2])
  );

  sauger_feeder #(
    .BYPASS_DEPTH (BYPASS_DEPTH)
  ) u_feed_fma1_a (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .select_rf   (select_rf[3]),
    .select_ldb  (select_ldb[3]),
    .select_bus1 (select_bus1[3]),
    .select_bus2 (select_bus2[3]),
    .lane_enable (lane_enable[3]),
    .rf_data     (rf_fma1_a),
    .ldb_data    (ldb_read_data),
    .bus1_data   (bus_data),
    .bus2_data   (stage2_data),
    .operand     (operand[3])
  );

  sauger_feeder #(
    .BYPASS_DEPTH (BYPASS_DEPTH)
  ) u_feed_fma1_b (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .select_rf   (select_rf[4]),
    .select_ldb  (select_ldb[4]),
    .select_bus1 (select_bus1[4]),
    .select_bus2 (select_bus2[4]),
    .lane_enable (lane_enable[4]),
    .rf_data     (rf_fma1_b),
    .ldb_data    (ldb_read_data),
    .bus1_data   (bus_data),
    .bus2_data   (stage2_data),
    .operand     (operand[4])
  );

  sauger_feeder #(
    .BYPASS_DEPTH (BYPASS_DEPTH)
  ) u_feed_fma1_c (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .select_rf   (select_rf[5]),
    .select_ldb  (select_ldb[5]),
    .select_bus1 (select_bus1[5]),
    .select_bus2 (select_bus2[5]),
    .lane_enable (lane_enable[5]),
    .rf_data     (rf_fma1_c),
    .ldb_data    (ldb_read_data),
    .bus1_data   (bus_data),
    .bus2_data   (stage2_data),
    .operand     (operand[5])
  );

  sauger_feeder #(
    .BYPASS_DEPTH (BYPASS_DEPTH)
  ) u_feed_add0_a (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .select_rf   (select_rf[6]),
    .select_ldb  (select_ldb[6]),
    .select_bus1 (select_bus1[6]),
    .select_bus2 (select_bus2[6]),
    .lane_enable (lane_enable[6]),
    .rf_data     (rf_add0_a),
    .ldb_data    (ldb_read_data),
    .bus1_data   (bus_data),
    .bus2_data   (stage2_data),
    .operand     (operand[6])
  );

  sauger_feeder #(
    .BYPASS_DEPTH (BYPASS_DEPTH)
  ) u_feed_add0_b (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .select_rf   (select_rf[7]),
    .select_ldb  (select_ldb[7]),
    .select_bus1 (select_bus1[7]),
    .select_bus2 (select_bus2[7]),
    .lane_enable (lane_enable[7]),
    .rf_data     (rf_add0_b),
    .ldb_data    (ldb_read_data),
    .bus1_data   (bus_data),
    .bus2_data   (stage2_data),
    .operand     (operand[7])
  );

  sauger_feeder #(
    .BYPASS_DEPTH (BYPASS_DEPTH)
  ) u_feed_add1_a (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .select_rf   (select_rf[8]),
    .select_ldb  (select_ldb[8]),
    .select_bus1 (select_bus1[8]),
    .select_bus2 (select_bus2[8]),
    .lane_enable (lane_enable[8]),
    .rf_data     (rf_add1_a),
    .ldb_data    (ldb_read_data),
    .bus1_data   (bus_data),
    .bus2_data   (stage2_data),
    .operand     (operand[8])
  );

  sauger_feeder #(
    .BYPASS_DEPTH (BYPASS_DEPTH)
  ) u_feed_add1_b (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .select_rf   (select_rf[9]),
    .select_ldb  (select_ldb[9]),
    .select_bus1 (select_bus1[9]),
    .select_bus2 (select_bus2[9]),
    .lane_enable (lane_enable[9]),
    .rf_data     (rf_add1_b),
    .ldb_data    (ldb_read_data),
    .bus1_data   (bus_data),
    .bus2_data   (stage2_data),
    .operand     (operand[9])
  );

  // Result buses
  assign res_fma0_data = fma_result_data[0];
  assign res_fma1_data = fma_result_data[1];
  assign res_add0_data = add_result_data[0];
  assign res_add1_data = add_result_data[1];
  // Flags that never rise
  // DZ is never set, and a tiny sum is always exact, so an add never raises UF. These bus bits
  // are tied here rather than taken from the tiles, whose constant outputs have no timing arc.
  localparam logic [39:0] FMA_FLAG_MASK = {8{5'b10111}};
  localparam logic [39:0] ADD_FLAG_MASK = {8{5'b10101}};

  assign res_fma0_flags = fma_result_flags[0] & FMA_FLAG_MASK;
  assign res_fma1_flags = fma_result_flags[1] & FMA_FLAG_MASK;
  assign res_add0_flags = add_result_flags[0] & ADD_FLAG_MASK;
  assign res_add1_flags = add_result_flags[1] & ADD_FLAG_MASK;
  assign bus_data = {res_add1_data, res_add0_data, res_fma1_data, res_fma0_data};

  sauger_result_ctrl #(
    .BYPASS_DEPTH (BYPASS_DEPTH)
  ) u_result (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .test_mode         (test_mode),
    .issue_accepted    (issue_accepted),
    .fma_long_latency  (fma_long_latency),
    .issue_tag         ({iss_add1_tag, iss_add0_tag, iss_fma1_tag, iss_fma0_tag}),
    .issue_scalar      ({iss_add1_scalar, iss_add0_scalar, iss_fma1_scalar, iss_fma0_scalar}),
    .bus_data          (bus_data),
    .fma_e2_valid      (fma_e2_valid),
    .fma_e2_scalar     (fma_e2_scalar),
    .result_valid      (result_valid),
    .result_tag        (result_tag),
    .result_scalar     (result_scalar),
    .bus_scalar_stage1 (bus_scalar_stage1),
    .bus_scalar_stage2 (bus_scalar_stage2),
    .stage2_data       (stage2_data)
  );

  assign {res_add1_valid, res_add0_valid, res_fma1_valid, res_fma0_valid} = result_valid;
  assign {res_add1_tag, res_add0_tag, res_fma1_tag, res_fma0_tag} = result_tag;
  assign {res_add1_scalar, res_add0_scalar, res_fma1_scalar, res_fma0_scalar} = result_scalar;

  // Lane tiles
  sauger_tile u_tile_0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[0]),
    .scan_out        (tile_scan_out[0]),
    .ctl_fma_gate_en (gate_en[0]),
    .ctl_add_gate_en (gate_en[2]),
    .ctl_fma_iso_en  (iso_en[0]),
    .ctl_fma_valid   (fma_valid[0][1:0]),
    .ctl_fma_op      (fma_op_e1[0]),
    .ctl_fma_rm      (fma_rm_e1[0]),
    .ctl_fma_long    (fma_long_e1[0]),
    .ctl_fma_late    (fma_late_e1[0]),
    .opr_fma_a       (operand[0][63:0]),
    .opr_fma_b       (operand[1][63:0]),
    .opr_fma_c       (operand[2][63:0]),
    .ctl_add_valid   (add_valid[0][1:0]),
    .ctl_add_op      (add_op_a1[0]),
    .ctl_add_rm      (add_rm_a1[0]),
    .opr_add_a       (operand[6][63:0]),
    .opr_add_b       (operand[7][63:0]),
    .res_fma_data    (fma_result_data[0][0]),
    .res_fma_flags   (fma_result_flags[0][0]),
    .res_add_data    (add_result_data[0][0]),
    .res_add_flags   (add_result_flags[0][0])
  );

  sauger_tile u_tile_1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[1]),
    .scan_out        (tile_scan_out[1]),
    .ctl_fma_gate_en (gate_en[0]),
    .ctl_add_gate_en (gate_en[2]),
    .ctl_fma_iso_en  (iso_en[0]),
    .ctl_fma_valid   (fma_valid[0][3:2]),
    .ctl_fma_op      (fma_op_e1[0]),
    .ctl_fma_rm      (fma_rm_e1[0]),
    .ctl_fma_long    (fma_long_e1[0]),
    .ctl_fma_late    (fma_late_e1[0]),
    .opr_fma_a       (operand[0][127:64]),
    .opr_fma_b       (operand[1][127:64]),
    .opr_fma_c       (operand[2][127:64]),
    .ctl_add_valid   (add_valid[0][3:2]),
    .ctl_add_op      (add_op_a1[0]),
    .ctl_add_rm      (add_rm_a1[0]),
    .opr_add_a       (operand[6][127:64]),
    .opr_add_b       (operand[7][127:64]),
    .res_fma_data    (fma_result_data[0][1]),
    .res_fma_flags   (fma_result_flags[0][1]),
    .res_add_data    (add_result_data[0][1]),
    .res_add_flags   (add_result_flags[0][1])
  );

  sauger_tile u_tile_2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[2]),
    .scan_out        (tile_scan_out[2]),
    .ctl_fma_gate_en (gate_en[0]),
    .ctl_add_gate_en (gate_en[2]),
    .ctl_fma_iso_en  (iso_en[0]),
    .ctl_fma_valid   (fma_valid[0][5:4]),
    .ctl_fma_op      (fma_op_e1[0]),
    .ctl_fma_rm      (fma_rm_e1[0]),
    .ctl_fma_long    (fma_long_e1[0]),
    .ctl_fma_late    (fma_late_e1[0]),
    .opr_fma_a       (operand[0][191:128]),
    .opr_fma_b       (operand[1][191:128]),
    .opr_fma_c       (operand[2][191:128]),
    .ctl_add_valid   (add_valid[0][5:4]),
    .ctl_add_op      (add_op_a1[0]),
    .ctl_add_rm      (add_rm_a1[0]),
    .opr_add_a       (operand[6][191:128]),
    .opr_add_b       (operand[7][191:128]),
    .res_fma_data    (fma_result_data[0][2]),
    .res_fma_flags   (fma_result_flags[0][2]),
    .res_add_data    (add_result_data[0][2]),
    .res_add_flags   (add_result_flags[0][2])
  );

  sauger_tile u_tile_3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3]),
    .scan_out        (tile_scan_out[3]),
    .ctl_fma_gate_en (gate_en[0]),
    .ctl_add_gate_en (gate_en[2]),
    .ctl_fma_iso_en  (iso_en[0]),
    .ctl_fma_valid   (fma_valid[0][7:6]),
    .ctl_fma_op      (fma_op_e1[0]),
    .ctl_fma_rm      (fma_rm_e1[0]),
    .ctl_fma_long    (fma_long_e1[0]),
    .ctl_fma_late    (fma_late_e1[0]),
    .opr_fma_a       (operand[0][255:192]),
    .opr_fma_b       (operand[1][255:192]),
    .opr_fma_c       (operand[2][255:192]),
    .ctl_add_valid   (add_valid[0][7:6]),
    .ctl_add_op      (add_op_a1[0]),
    .ctl_add_rm      (add_rm_a1[0]),
    .opr_add_a       (operand[6][255:192]),
    .opr_add_b       (operand[7][255:192]),
    .res_fma_data    (fma_result_data[0][3]),
    .res_fma_flags   (fma_result_flags[0][3]),
    .res_add_data    (add_result_data[0][3]),
    .res_add_flags   (add_result_flags[0][3])
  );

  sauger_tile u_tile_4 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[4]),
    .scan_out        (tile_scan_out[4]),
    .ctl_fma_gate_en (gate_en[1]),
    .ctl_add_gate_en (gate_en[3]),
    .ctl_fma_iso_en  (iso_en[1]),
    .ctl_fma_valid   (fma_valid[1][1:0]),
    .ctl_fma_op      (fma_op_e1[1]),
    .ctl_fma_rm      (fma_rm_e1[1]),
    .ctl_fma_long    (fma_long_e1[1]),
    .ctl_fma_late    (fma_late_e1[1]),
    .opr_fma_a       (operand[3][63:0]),
    .opr_fma_b       (operand[4][63:0]),
    .opr_fma_c       (operand[5][63:0]),
    .ctl_add_valid   (add_valid[1][1:0]),
    .ctl_add_op      (add_op_a1[1]),
    .ctl_add_rm      (add_rm_a1[1]),
    .opr_add_a       (operand[8][63:0]),
    .opr_add_b       (operand[9][63:0]),
    .res_fma_data    (fma_result_data[1][0]),
    .res_fma_flags   (fma_result_flags[1][0]),
    .res_add_data    (add_result_data[1][0]),
    .res_add_flags   (add_result_flags[1][0])
  );

  sauger_tile u_tile_5 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[5]),
    .scan_out        (tile_scan_out[5]),
    .ctl_fma_gate_en (gate_en[1]),
    .ctl_add_gate_en (gate_en[3]),
    .ctl_fma_iso_en  (iso_en[1]),
    .ctl_fma_valid   (fma_valid[1][3:2]),
    .ctl_fma_op      (fma_op_e1[1]),
    .ctl_fma_rm      (fma_rm_e1[1]),
    .ctl_fma_long    (fma_long_e1[1]),
    .ctl_fma_late    (fma_late_e1[1]),
    .opr_fma_a       (operand[3][127:64]),
    .opr_fma_b       (operand[4][127:64]),
    .opr_fma_c       (operand[5][127:64]),
    .ctl_add_valid   (add_valid[1][3:2]),
    .ctl_add_op      (add_op_a1[1]),
    .ctl_add_rm      (add_rm_a1[1]),
    .opr_add_a       (operand[8][127:64]),
    .opr_add_b       (operand[9][127:64]),
    .res_fma_data    (fma_result_data[1][1]),
    .res_fma_flags   (fma_result_flags[1][1]),
    .res_add_data    (add_result_data[1][1]),
    .res_add_flags   (add_result_flags[1][1])
  );

  sauger_tile u_tile_6 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[6]),
    .scan_out        (tile_scan_out[6]),
    .ctl_fma_gate_en (gate_en[1]),
    .ctl_add_gate_en (gate_en[3]),
    .ctl_fma_iso_en  (iso_en[1]),
    .ctl_fma_valid   (fma_valid[1][5:4]),
    .ctl_fma_op      (fma_op_e1[1]),
    .ctl_fma_rm      (fma_rm_e1[1]),
    .ctl_fma_long    (fma_long_e1[1]),
    .ctl_fma_late    (fma_late_e1[1]),
    .opr_fma_a       (operand[3][191:128]),
    .opr_fma_b       (operand[4][191:128]),
    .opr_fma_c       (operand[5][191:128]),
    .ctl_add_valid   (add_valid[1][5:4]),
    .ctl_add_op      (add_op_a1[1]),
    .ctl_add_rm      (add_rm_a1[1]),
    .opr_add_a       (operand[8][191:128]),
    .opr_add_b       (operand[9][191:128]),
    .res_fma_data    (fma_result_data[1][2]),
    .res_fma_flags   (fma_result_flags[1][2]),
    .res_add_data    (add_result_data[1][2]),
    .res_add_flags   (add_result_flags[1][2])
  );

  sauger_tile u_tile_7 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7]),
    .scan_out        (tile_scan_out[7]),
    .ctl_fma_gate_en (gate_en[1]),
    .ctl_add_gate_en (gate_en[3]),
    .ctl_fma_iso_en  (iso_en[1]),
    .ctl_fma_valid   (fma_valid[1][7:6]),
    .ctl_fma_op      (fma_op_e1[1]),
    .ctl_fma_rm      (fma_rm_e1[1]),
    .ctl_fma_long    (fma_long_e1[1]),
    .ctl_fma_late    (fma_late_e1[1]),
    .opr_fma_a       (operand[3][255:192]),
    .opr_fma_b       (operand[4][255:192]),
    .opr_fma_c       (operand[5][255:192]),
    .ctl_add_valid   (add_valid[1][7:6]),
    .ctl_add_op      (add_op_a1[1]),
    .ctl_add_rm      (add_rm_a1[1]),
    .opr_add_a       (operand[8][255:192]),
    .opr_add_b       (operand[9][255:192]),
    .res_fma_data    (fma_result_data[1][3]),
    .res_fma_flags   (fma_result_flags[1][3]),
    .res_add_data    (add_result_data[1][3]),
    .res_add_flags   (add_result_flags[1][3])
  );

  // Load-data buffer
  assign ld_fire = ld_valid & core_reset_n;
  assign ldb_read_valid = iss_ldb_valid & core_reset_n;

  sauger_ldb u_ldb (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .ld_fire         (ld_fire),
    .ld_entry        (ld_entry),
    .ld_lanes        (ld_lanes),
    .ld_data         (ld_data),
    .read_valid      (ldb_read_valid),
    .read_entry      (iss_ldb_entry),
    .read_release    (iss_ldb_release & ldb_read_valid),
    .read_data       (ldb_read_data),
    .read_lanes      (ldb_read_lanes),
    .overwrite_error (ldb_overwrite_error),
    .read_error      (ldb_read_error),
    .occupancy       (ldb_occupancy)
  );

  // Register block
  sauger_regs u_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .test_mode     (test_mode),
    .op_done       (result_valid),
    .op_scalar     (result_scalar),
    .ldb_write     (event_ldb_write),
    .ldb_read      (event_ldb_read),
    .error_events  (error_events),
    .ldb_occupancy (ldb_occupancy),
    .gate_en       (gate_en),
    .iso_en        (iso_en)
  );

endmodule
