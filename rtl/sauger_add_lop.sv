// Leading-one prediction for the close path of the add lane.
// The predictor looks at both operands of minuend - subtrahend (minuend not smaller) and marks the
// position of the result's leading one, which it can place one bit too high but never too low.
// A one is also forced at the position that would take the exponent down to 1, so the count that
// follows is already limited for subnormal results. The count is a tree of two-way merges.
module sauger_add_lop (
  input  logic [24:0] minuend,
  input  logic [24:0] subtrahend,
  input  logic [7:0]  exponent,
  output logic [4:0]  shift,
  output logic        cancel
);

  logic [24:0] propagate;
  logic [23:0] kill;
  logic [24:0] indicator;
  logic [24:0] limit;
  logic [31:0] marked;

  // Indicator on minuend + ~subtrahend + 1
  // A position is marked when it does not propagate and the position below does not kill. The
  // carry-in of the subtraction acts as a generate below bit 0.
  assign propagate = minuend ^ ~subtrahend;
  assign kill = ~minuend[23:0] & subtrahend[23:0];
  assign indicator = ~propagate & ~{kill, 1'b0};
  assign cancel = !indicator[24];

  // Exponent limit
  always_comb begin
    for (int i = 0; i < 25; i++) begin
      limit[i] = exponent == 8'(25 - i);
    end
  end

  assign marked = {indicator | limit, 7'd0};

  // Leading-zero count
  for (genvar level = 0; level < 5; level++) begin : g_level
    logic [(32 >> level) - 1:0] valid;
    logic [4:0]                 count [(32 >> level)];

    if (level == 0) begin : g_leaf
      assign valid = marked;

      for (genvar node = 0; node < 32; node++) begin : g_node
        assign count[node] = 5'd0;
      end
    end else begin : g_merge
      for (genvar node = 0; node < (32 >> level); node++) begin : g_node
        assign valid[node] = g_level[level - 1].valid[2 * node + 1] | g_level[level - 1].valid[2 * node];
        assign count[node] = g_level[level - 1].valid[2 * node + 1] ? g_level[level - 1].count[2 * node + 1] : (g_level[level - 1].count[2 * node] | 5'(1 << (level - 1)));
      end
    end
  end

  // Nothing is marked only for an exact zero, which takes the full shift of 25
  always_comb begin
    if (g_level[4].valid[1]) begin
      shift = g_level[4].count[1];
    end else if (g_level[4].valid[0]) begin
      shift = g_level[4].count[0] | 5'd16;
    end else begin
      shift = 5'd25;
    end
  end

endmodule
