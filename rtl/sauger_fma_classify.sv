// Binary32 operand fields and class
module sauger_fma_classify (
  input  logic [31:0] operand,
  output logic        sign,
  output logic [7:0]  exponent,
  output logic [23:0] significand,
  output logic        is_zero,
  output logic        is_inf,
  output logic        is_nan,
  output logic        is_snan
);

  logic exponent_zero;
  logic exponent_ones;
  logic fraction_zero;

  assign exponent_zero = operand[30:23] == 8'h00;
  assign exponent_ones = operand[30:23] == 8'hFF;
  assign fraction_zero = operand[22:0] == 23'h0;

  // A subnormal takes the exponent of the smallest normal.
  assign sign        = operand[31];
  assign exponent    = {operand[30:24], operand[23] | exponent_zero};
  assign significand = {!exponent_zero, operand[22:0]};
  assign is_zero     = exponent_zero & fraction_zero;
  assign is_inf      = exponent_ones & fraction_zero;
  assign is_nan      = exponent_ones & !fraction_zero;
  assign is_snan     = exponent_ones & !fraction_zero & !operand[22];

endmodule
