// Result-bus control in the spine centre.
// Each pipe has a valid, tag and scalar pipeline that raises res_<pipe>_valid exactly in cycle
// t+L+1 and holds the tag and scalar bit of the last result. Bypass stage 1 is the bus itself, so
// it holds a scalar result exactly when the bus scalar bit is set. With BYPASS_DEPTH 2 a register
// per bus lane keeps the bus of the previous cycle, together with its scalar bit.
module sauger_result_ctrl #(
  parameter int BYPASS_DEPTH = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // Accepted issue, pipes in the order FMA0, FMA1, ADD0, ADD1
  input  logic [3:0]        issue_accepted,
  input  logic [1:0]        fma_long_latency,
  input  logic [3:0][5:0]   issue_tag,
  input  logic [3:0]        issue_scalar,

  // Result buses from the tiles
  input  logic [3:0][255:0] bus_data,

  // FMA pipes' E2 occupancy
  output logic [1:0]        fma_e2_valid,
  output logic [1:0]        fma_e2_scalar,

  // Bus control outputs
  output logic [3:0]        result_valid,
  output logic [3:0][5:0]   result_tag,
  output logic [3:0]        result_scalar,

  // Bypass stages
  output logic [3:0]        bus_scalar_stage1,
  output logic [3:0]        bus_scalar_stage2,
  output logic [3:0][255:0] stage2_data
);

  // FMA pipes
  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_fma
    sauger_result_pipe #(
      .LATENCY   (5),
      .HAS_SHORT (1'b1)
    ) u_pipe (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
      .enter_long    (issue_accepted[pipe] & fma_long_latency[pipe]),
      .enter_short   (issue_accepted[pipe] & ~fma_long_latency[pipe]),
      .issue_tag     (issue_tag[pipe]),
      .issue_scalar  (issue_scalar[pipe]),
      .stage2_valid  (fma_e2_valid[pipe]),
      .stage2_scalar (fma_e2_scalar[pipe]),
      .result_valid  (result_valid[pipe]),
      .result_tag    (result_tag[pipe]),
      .result_scalar (result_scalar[pipe])
    );
  end

  // ADD pipes
  for (genvar pipe = 2; pipe < 4; pipe++) begin : g_add
    sauger_result_pipe #(
      .LATENCY   (3),
      .HAS_SHORT (1'b0)
    ) u_pipe (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
      .enter_long    (issue_accepted[pipe]),
      .enter_short   (1'b0),
      .issue_tag     (issue_tag[pipe]),
      .issue_scalar  (issue_scalar[pipe]),
      .stage2_valid  (),
      .stage2_scalar (),
      .result_valid  (result_valid[pipe]),
      .result_tag    (result_tag[pipe]),
      .result_scalar (result_scalar[pipe])
    );
  end

  assign bus_scalar_stage1 = result_scalar;

  // Bypass stage 2
  if (BYPASS_DEPTH == 2) begin : g_stage2
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bus_scalar_stage2 <= 4'd0;
      end else begin
        bus_scalar_stage2 <= result_scalar;
      end
    end

    // A bus lane changes only in a cycle with a valid result, and lanes 1 to 7 only with a
    // vector one, so each lane group loads on exactly those cycles.
    for (genvar bus = 0; bus < 4; bus++) begin : g_bus
      for (genvar lane = 0; lane < 8; lane++) begin : g_lane
        logic        lane_clk;
        logic        lane_changed;
        logic [31:0] lane_value;

        if (lane == 0) begin : g_lane0
          assign lane_changed = result_valid[bus];
        end else begin : g_vector_lane
          assign lane_changed = result_valid[bus] & ~result_scalar[bus];
        end

        sauger_clock_gate u_lane_gate (
          .clk         (clk),
          .enable      (lane_changed | ~rst_n),
          .test_enable (test_mode),
          .gated_clk   (lane_clk)
        );

        always_ff @(posedge lane_clk) begin
          if (!rst_n) begin
            lane_value <= 32'd0;
          end else begin
            lane_value <= bus_data[bus][32 * lane +: 32];
          end
        end

        assign stage2_data[bus][32 * lane +: 32] = lane_value;
      end
    end
  end else begin : g_no_stage2
    assign bus_scalar_stage2 = 4'd0;
    assign stage2_data = '0;
  end

endmodule
