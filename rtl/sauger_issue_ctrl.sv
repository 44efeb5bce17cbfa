// Issue control in the spine centre.
// The four issue ports are decoded here once into the source selects and lane enables of the ten
// operand feeders and into the E1/A1 control registers of the tiles. An FMA-pipe add goes the long
// way when E2 of its pipe is occupied, that is, when the operation accepted two cycles earlier has
// latency 5. The protocol checks also run here, and all error events pass one common register.
module sauger_issue_ctrl #(
  parameter int BYPASS_DEPTH = 1
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  // Issue fields, pipes in the order FMA0, FMA1, ADD0, ADD1
  input  logic [3:0]      issue_valid,
  input  logic [3:0]      issue_scalar,
  input  logic [3:0][1:0] issue_rm,
  input  logic [1:0][2:0] fma_op,
  input  logic [1:0]      add_op,
  // Operands in the order FMA0 a, b, c, FMA1 a, b, c, ADD0 a, b, ADD1 a, b
  input  logic [9:0][3:0] source,

  // Pipeline and bus state
  input  logic [1:0]      fma_e2_valid,
  input  logic [1:0]      fma_e2_scalar,
  input  logic [3:0]      bus_scalar_stage1,
  input  logic [3:0]      bus_scalar_stage2,

  // Load-data buffer
  input  logic [7:0]      ldb_lanes,
  input  logic            ldb_transfer,
  input  logic            ldb_read_request,
  input  logic            ldb_overwrite_error,
  input  logic            ldb_read_error,

  // Operand feeders
  output logic [9:0]      select_rf,
  output logic [9:0]      select_ldb,
  output logic [9:0][3:0] select_bus1,
  output logic [9:0][3:0] select_bus2,
  output logic [9:0][7:0] lane_enable,

  // Result control
  output logic [3:0]      issue_accepted,
  output logic [1:0]      fma_long_latency,

  // E1 and A1 control registers
  output logic [1:0][7:0] fma_valid,
  output logic [1:0][2:0] fma_op_e1,
  output logic [1:0][1:0] fma_rm_e1,
  output logic [1:0]      fma_long_e1,
  output logic [1:0]      fma_late_e1,
  output logic [1:0][7:0] add_valid,
  output logic [1:0]      add_op_a1,
  output logic [1:0][1:0] add_rm_a1,

  // Events for the register block, one cycle after they occur
  output logic [5:0]      error_events,
  output logic            event_ldb_write,
  output logic            event_ldb_read
);

  logic [1:0] fma_is_add;
  logic [1:0] fma_uses_b;
  logic [1:0] fma_uses_c;
  logic [1:0] fma_long;
  logic [1:0] late_error;
  logic [9:0] operand_pipe_scalar;
  logic [9:0] operand_accepted;
  logic [9:0] operand_used;
  logic [9:0] operand_late;
  logic [9:0] scalar_forward_error;
  logic [9:0] lane_error;

  // Acceptance
  // No reset term here. In a cycle with the internal reset low, every control flop that an issue
  // reaches is cleared at the same edge, so the issue is lost anyway and the select path is one
  // gate shorter.
  assign issue_accepted = issue_valid;

  // FMA pipe operation classes
  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_fma_class
    assign fma_is_add[pipe] = fma_op[pipe][2] & fma_op[pipe][1];
    assign fma_uses_b[pipe] = ~fma_is_add[pipe];
    assign fma_uses_c[pipe] = ~(fma_op[pipe][2] & ~fma_op[pipe][1]);
    assign fma_long[pipe] = fma_is_add[pipe] & fma_e2_valid[pipe];
    assign fma_long_latency[pipe] = ~fma_is_add[pipe] | fma_e2_valid[pipe];
  end

  // Operand table
  assign operand_accepted = {issue_accepted[3], issue_accepted[3], issue_accepted[2], issue_accepted[2],
                             {3{issue_accepted[1]}}, {3{issue_accepted[0]}}};
  assign operand_pipe_scalar = {issue_scalar[3], issue_scalar[3], issue_scalar[2], issue_scalar[2],
                                {3{issue_scalar[1]}}, {3{issue_scalar[0]}}};
  assign operand_used = {4'b1111, fma_uses_c[1], fma_uses_b[1], 1'b1, fma_uses_c[0], fma_uses_b[0], 1'b1};

  for (genvar operand = 0; operand < 10; operand++) begin : g_operand
    sauger_issue_operand #(
      .BYPASS_DEPTH (BYPASS_DEPTH),
      .LATE_CAPABLE (operand == 2 || operand == 5)
    ) u_operand (
      .accepted             (operand_accepted[operand]),
      .scalar               (operand_pipe_scalar[operand]),
      .used                 (operand_used[operand]),
      .source               (source[operand]),
      .bus_scalar_stage1    (bus_scalar_stage1),
      .bus_scalar_stage2    (bus_scalar_stage2),
      .ldb_lanes            (ldb_lanes),
      .select_rf            (select_rf[operand]),
      .select_ldb           (select_ldb[operand]),
      .select_bus1          (select_bus1[operand]),
      .select_bus2          (select_bus2[operand]),
      .late                 (operand_late[operand]),
      .lane_enable          (lane_enable[operand]),
      .scalar_forward_error (scalar_forward_error[operand]),
      .lane_error           (lane_error[operand])
    );
  end

  // Late-forward rule
  // The producer two cycles back must have latency 5, which also makes the consumer long.
  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_late_rule
    assign late_error[pipe] = operand_late[3 * pipe + 2]
                            & ~(fma_e2_valid[pipe] & (~fma_e2_scalar[pipe] | issue_scalar[pipe]));
  end

  // FMA E1 control
  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_fma_control
    logic       control_clk;
    logic [7:0] lane_valid;
    logic [2:0] op;
    logic [1:0] rm;
    logic       long_path;
    logic       late;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_valid <= 8'h00;
      end else begin
        lane_valid <= {{7{issue_accepted[pipe] & ~issue_scalar[pipe]}}, issue_accepted[pipe]};
      end
    end

    sauger_clock_gate u_control_gate (
      .clk         (clk),
      .enable      (issue_accepted[pipe] | ~rst_n),
      .test_enable (test_mode),
      .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
      if (!rst_n) begin
        op <= 3'd0;
        rm <= 2'd0;
        long_path <= 1'b0;
        late <= 1'b0;
      end else begin
        op <= fma_op[pipe];
        rm <= issue_rm[pipe];
        long_path <= fma_long[pipe];
        late <= operand_late[3 * pipe + 2];
      end
    end

    assign fma_valid[pipe] = lane_valid;
    assign fma_op_e1[pipe] = op;
    assign fma_rm_e1[pipe] = rm;
    assign fma_long_e1[pipe] = long_path;
    assign fma_late_e1[pipe] = late;
  end

  // ADD A1 control
  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_add_control
    logic       control_clk;
    logic [7:0] lane_valid;
    logic       op;
    logic [1:0] rm;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_valid <= 8'h00;
      end else begin
        lane_valid <= {{7{issue_accepted[2 + pipe] & ~issue_scalar[2 + pipe]}}, issue_accepted[2 + pipe]};
      end
    end

    sauger_clock_gate u_control_gate (
      .clk         (clk),
      .enable      (issue_accepted[2 + pipe] | ~rst_n),
      .test_enable (test_mode),
      .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
      if (!rst_n) begin
        op <= 1'b0;
        rm <= 2'd0;
      end else begin
        op <= add_op[pipe];
        rm <= issue_rm[2 + pipe];
      end
    end

    assign add_valid[pipe] = lane_valid;
    assign add_op_a1[pipe] = op;
    assign add_rm_a1[pipe] = rm;
  end

  // Protocol and buffer events
  // Every event is delayed by the same register, so errors of one cycle are still counted once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_events <= 6'd0;
      event_ldb_write <= 1'b0;
      event_ldb_read <= 1'b0;
    end else begin
      error_events <= {|lane_error, ldb_read_error, ldb_overwrite_error, |scalar_forward_error, late_error};
      event_ldb_write <= ldb_transfer;
      event_ldb_read <= ldb_read_request;
    end
  end

endmodule
