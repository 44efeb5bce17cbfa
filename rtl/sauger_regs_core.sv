// Core side of the register block: the core copy of POLICY, the activity counters, the sticky
// status bits and the snapshot that answers a read request from hclk. The request is a level
// that stays up until our acknowledge has been seen, so the snapshot is taken once, on the
// request's rising edge, and then held while hclk copies it.
module sauger_regs_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [9:0]  policy,
  input  logic        request,
  input  logic [3:0]  request_word,
  output logic        acknowledge,
  output logic [31:0] snapshot,
  input  logic [3:0]  op_done,
  input  logic [3:0]  op_scalar,
  input  logic        ldb_write,
  input  logic        ldb_read,
  input  logic [5:0]  error_events,
  input  logic [6:0]  ldb_occupancy,
  output logic [3:0]  gate_en,
  output logic [1:0]  iso_en
);

  localparam logic [9:0] POLICY_RESET = 10'h13F;

  // Core copy of POLICY, one synchronizer per bit
  logic [9:0] policy_copy;

  for (genvar index = 0; index < 10; index++) begin : gen_policy
    if (index == 6 || index == 7) begin : gen_unused
      assign policy_copy[index] = 1'b0;
    end else begin : gen_sync
      sauger_sync #(
        .STAGES      (2),
        .RESET_VALUE (POLICY_RESET[index]),
        .HAS_RESET   (1'b1)
      ) u_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (policy[index]),
        .q     (policy_copy[index])
      );
    end
  end

  logic count_enable;
  logic count_clear;

  assign gate_en = policy_copy[3:0];
  assign iso_en = policy_copy[5:4];
  assign count_enable = policy_copy[8];
  assign count_clear = policy_copy[9];

  // The buffer events and the protocol errors come from the issue and load ports late in the
  // cycle, so we register them before they reach the clock-gate enables.
  logic [5:0] error_seen;
  logic       write_seen;
  logic       read_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_seen <= 6'h00;
      write_seen <= 1'b0;
      read_seen <= 1'b0;
    end else begin
      error_seen <= error_events;
      write_seen <= ldb_write;
      read_seen <= ldb_read;
    end
  end

  // Activity counters
  logic [3:0][31:0] operations;
  logic [3:0][31:0] lanes;
  logic [31:0]      writes;
  logic [31:0]      reads;
  logic [31:0]      errors;

  for (genvar pipe = 0; pipe < 4; pipe++) begin : gen_pipe
    sauger_regs_counter u_operations (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .clear     (count_clear),
      .count     (count_enable && op_done[pipe]),
      .step      (4'd1),
      .value     (operations[pipe])
    );

    sauger_regs_counter u_lanes (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .clear     (count_clear),
      .count     (count_enable && op_done[pipe]),
      .step      (op_scalar[pipe] ? 4'd1 : 4'd8),
      .value     (lanes[pipe])
    );
  end

  sauger_regs_counter u_writes (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clear     (count_clear),
    .count     (count_enable && write_seen),
    .step      (4'd1),
    .value     (writes)
  );

  sauger_regs_counter u_reads (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clear     (count_clear),
    .count     (count_enable && read_seen),
    .step      (4'd1),
    .value     (reads)
  );

  sauger_regs_counter u_errors (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clear     (count_clear),
    .count     (count_enable && error_seen != 6'h00),
    .step      (4'd1),
    .value     (errors)
  );

  // Sticky status bits
  logic       sticky_clk;
  logic [5:0] sticky;

  sauger_clock_gate u_sticky_gate (
    .clk         (clk),
    .enable      (error_seen != 6'h00 || count_clear || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (sticky_clk)
  );

  always_ff @(posedge sticky_clk) begin
    if (!rst_n || count_clear) begin
      sticky <= 6'h00;
    end else begin
      sticky <= sticky | error_seen;
    end
  end

  // Register selected by the request
  logic [31:0] status;
  logic [31:0] selected;

  assign status = {6'h00, policy_copy, 1'b0, ldb_occupancy, 2'b00, sticky};

  always_comb begin
    case (request_word)
      4'd1:    selected = status;
      4'd4:    selected = operations[0];
      4'd5:    selected = lanes[0];
      4'd6:    selected = operations[1];
      4'd7:    selected = lanes[1];
      4'd8:    selected = operations[2];
      4'd9:    selected = lanes[2];
      4'd10:   selected = operations[3];
      4'd11:   selected = lanes[3];
      4'd12:   selected = writes;
      4'd13:   selected = reads;
      4'd14:   selected = errors;
      default: selected = 32'h0000_0000;
    endcase
  end

  // Request handshake and snapshot
  // The request synchronizer and the acknowledge are outside the core reset, as the hclk side's
  // synchronizers are outside hresetn. A core reset then neither takes a second snapshot for a
  // request that hclk still holds nor drops an acknowledge before the core has seen the request
  // fall, so a falling acknowledge always means that the core is idle, and the snapshot holds from
  // its capture until hclk has copied it. Both settle at power-up within three core_clk cycles of
  // the request settling, as the other synchronizers do.
  logic request_seen;
  logic capture;
  logic snapshot_clk;

  sauger_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0),
    .HAS_RESET   (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge clk) begin
    acknowledge <= request_seen;
  end

  assign capture = request_seen && !acknowledge;

  sauger_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_mode),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (capture) begin
      snapshot <= selected;
    end
  end

endmodule
