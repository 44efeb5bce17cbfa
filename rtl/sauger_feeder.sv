// Operand feeder: one-hot AND-OR source mux and the operand register in eight gated lane groups.
// The selects follow the issue's source field whether or not an issue is accepted, and the lane
// gates load the register only for an accepted operand. The operand register has no reset and
// ignores the gating policy, because its held value reaches the tile.
module sauger_feeder #(
  parameter int BYPASS_DEPTH = 1
) (
  input  logic              clk,
  input  logic              test_mode,
  input  logic              select_rf,
  input  logic              select_ldb,
  input  logic [3:0]        select_bus1,
  input  logic [3:0]        select_bus2,
  input  logic [7:0]        lane_enable,
  input  logic [255:0]      rf_data,
  input  logic [255:0]      ldb_data,
  input  logic [3:0][255:0] bus1_data,
  input  logic [3:0][255:0] bus2_data,
  output logic [255:0]      operand
);

  logic [255:0] stage1_selected;
  logic [255:0] stage2_selected;
  logic [255:0] selected;

  // Source mux
  assign stage1_selected = ({256{select_bus1[0]}} & bus1_data[0])
                         | ({256{select_bus1[1]}} & bus1_data[1])
                         | ({256{select_bus1[2]}} & bus1_data[2])
                         | ({256{select_bus1[3]}} & bus1_data[3]);

  if (BYPASS_DEPTH == 2) begin : g_stage2
    assign stage2_selected = ({256{select_bus2[0]}} & bus2_data[0])
                           | ({256{select_bus2[1]}} & bus2_data[1])
                           | ({256{select_bus2[2]}} & bus2_data[2])
                           | ({256{select_bus2[3]}} & bus2_data[3]);
  end else begin : g_no_stage2
    assign stage2_selected = '0;
  end

  assign selected = ({256{select_rf}} & rf_data)
                  | ({256{select_ldb}} & ldb_data)
                  | stage1_selected
                  | stage2_selected;

  // Operand register lane groups
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic        lane_clk;
    logic [31:0] lane_value;

    sauger_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_enable[lane]),
      .test_enable (test_mode),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_value <= selected[32 * lane +: 32];
    end

    assign operand[32 * lane +: 32] = lane_value;
  end

endmodule
