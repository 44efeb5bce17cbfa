// Row of 4:2 compressors, sum + carry = in0 + in1 + in2 + in3 modulo 2**WIDTH
module sauger_fma_compress42 #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] in0,
  input  logic [WIDTH-1:0] in1,
  input  logic [WIDTH-1:0] in2,
  input  logic [WIDTH-1:0] in3,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] partial;
  logic [WIDTH-1:0] first_majority;
  logic [WIDTH-1:0] lateral;
  logic [WIDTH-1:0] second_majority;

  // The lateral carry depends only on in0..in2, so it never ripples along the row.
  assign partial         = in0 ^ in1 ^ in2;
  assign first_majority  = (in0 & in1) | (in0 & in2) | (in1 & in2);
  assign lateral         = {first_majority[WIDTH-2:0], 1'b0};
  assign sum             = partial ^ in3 ^ lateral;
  assign second_majority = (partial & in3) | (partial & lateral) | (in3 & lateral);
  assign carry           = {second_majority[WIDTH-2:0], 1'b0};

endmodule
