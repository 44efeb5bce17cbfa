// Valid, tag and scalar pipeline of one pipe.
// Stage s holds the operation that is in execution stage s, so stage LATENCY is E5 or A3 and the
// output registers drive the result bus in the following cycle. With HAS_SHORT an FMA-pipe add of
// latency 3 enters at stage 3 (E3), which is free because the issue logic sends an add the long
// way whenever stage 2 is occupied.
module sauger_result_pipe #(
  parameter int LATENCY   = 5,
  parameter bit HAS_SHORT = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       enter_long,
  input  logic       enter_short,
  input  logic [5:0] issue_tag,
  input  logic       issue_scalar,
  output logic       stage2_valid,
  output logic       stage2_scalar,
  output logic       result_valid,
  output logic [5:0] result_tag,
  output logic       result_scalar
);

  localparam int ShortStage = LATENCY - 2;

  logic [LATENCY:1]      valid;
  logic [LATENCY:1][6:0] label;
  logic [LATENCY:1]      load;
  logic [LATENCY:1][6:0] next_label;
  logic                  output_clk;

  // Valid, tag and scalar stages
  for (genvar stage = 1; stage <= LATENCY; stage++) begin : g_stage
    logic       stage_clk;
    logic       stage_valid;
    logic [6:0] stage_label;

    if (stage == 1) begin : g_entry
      assign load[stage] = enter_long;
      assign next_label[stage] = {issue_scalar, issue_tag};
    end else if (HAS_SHORT && stage == ShortStage) begin : g_short_entry
      assign load[stage] = valid[stage - 1] | enter_short;
      assign next_label[stage] = valid[stage - 1] ? label[stage - 1] : {issue_scalar, issue_tag};
    end else begin : g_follow
      assign load[stage] = valid[stage - 1];
      assign next_label[stage] = label[stage - 1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid <= 1'b0;
      end else begin
        stage_valid <= load[stage];
      end
    end

    sauger_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (load[stage]),
      .test_enable (test_mode),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_label <= next_label[stage];
    end

    assign valid[stage] = stage_valid;
    assign label[stage] = stage_label;
  end

  // Bus registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid[LATENCY];
    end
  end

  sauger_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (valid[LATENCY] | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      result_scalar <= 1'b0;
      result_tag <= 6'd0;
    end else begin
      result_scalar <= label[LATENCY][6];
      result_tag <= label[LATENCY][5:0];
    end
  end

  assign stage2_valid = valid[2];
  assign stage2_scalar = label[2][6];

endmodule
