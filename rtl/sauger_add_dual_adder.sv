// Compound adder that returns a + b and a + b + 1 from one parallel-prefix carry tree
module sauger_add_dual_adder #(
  parameter int WIDTH = 25
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] sum_plus_one
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] bit_propagate;
  logic [WIDTH-1:0] group_generate [0:LEVELS];
  logic [WIDTH-1:0] group_propagate [0:LEVELS];
  logic [WIDTH-1:0] carry;
  logic [WIDTH-1:0] carry_plus_one;

  assign bit_propagate = a ^ b;
  assign group_generate[0] = a & b;
  assign group_propagate[0] = bit_propagate;

  // Kogge-Stone prefix
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << level)) begin : g_merge
        assign group_generate[level + 1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][i - (1 << level)]);
        assign group_propagate[level + 1][i] = group_propagate[level][i] & group_propagate[level][i - (1 << level)];
      end else begin : g_pass
        assign group_generate[level + 1][i] = group_generate[level][i];
        assign group_propagate[level + 1][i] = group_propagate[level][i];
      end
    end
  end

  // Sum and sum + 1, following the compound adder of "Design of an ASIC-Based High Speed 32-bit
  // Floating Point Adder", section IV.D
  assign carry = {group_generate[LEVELS][WIDTH-2:0], 1'b0};
  assign carry_plus_one = {group_generate[LEVELS][WIDTH-2:0] | group_propagate[LEVELS][WIDTH-2:0], 1'b1};
  assign sum = bit_propagate ^ carry;
  assign sum_plus_one = bit_propagate ^ carry_plus_one;

endmodule
