// Add lane stage A1: operand swap and alignment.
// The operands are unpacked, ordered by magnitude and the smaller significand is shifted right by
// the exponent difference into a 27-bit field with guard, round and sticky bits. For a difference
// of 0 or 1 this is the one-bit alignment that the close path needs, so both paths share it.
// Special operands (NaN, infinity) are classified here and bypass the datapath.
module sauger_add_align (
  input  logic        op,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic        result_sign,
  output logic        effective_sub,
  output logic [7:0]  big_exponent,
  output logic [23:0] big_significand,
  output logic [26:0] small_aligned,
  output logic        near_exponents,
  output logic        exact_cancel,
  output logic        special,
  output logic        special_nan,
  output logic        special_sign,
  output logic        invalid
);

  logic        sign_a;
  logic        sign_b;
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic        hidden_a;
  logic        hidden_b;
  logic [7:0]  effective_exponent_a;
  logic [7:0]  effective_exponent_b;
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic        a_larger;
  logic        exponent_a_larger;
  logic [7:0]  difference_ab;
  logic [7:0]  difference_ba;
  logic [7:0]  distance;
  logic [23:0] small_significand;
  logic [23:0] shifter_input;
  logic [4:0]  shift;
  logic [26:0] shifted;
  logic [23:0] sticky_mask;
  logic        sticky;
  logic        nan_a;
  logic        nan_b;
  logic        infinite_a;
  logic        infinite_b;

  // Unpack
  assign sign_a = operand_a[31];
  assign sign_b = operand_b[31] ^ op;
  assign exponent_a = operand_a[30:23];
  assign exponent_b = operand_b[30:23];
  assign hidden_a = |exponent_a;
  assign hidden_b = |exponent_b;
  assign significand_a = {hidden_a, operand_a[22:0]};
  assign significand_b = {hidden_b, operand_b[22:0]};

  // Subnormals are scaled as exponent 1 with a hidden bit of 0
  assign effective_exponent_a = {exponent_a[7:1], exponent_a[0] | !hidden_a};
  assign effective_exponent_b = {exponent_b[7:1], exponent_b[0] | !hidden_b};

  // Swap on magnitude
  assign a_larger = operand_a[30:0] >= operand_b[30:0];
  assign effective_sub = sign_a ^ sign_b;
  assign result_sign = a_larger ? sign_a : sign_b;
  assign big_exponent = a_larger ? effective_exponent_a : effective_exponent_b;
  assign big_significand = a_larger ? significand_a : significand_b;
  assign small_significand = a_larger ? significand_b : significand_a;
  assign exact_cancel = effective_sub & (operand_a[30:0] == operand_b[30:0]);

  // Exponent difference
  // The shifter is steered by the exponents alone so that it does not wait for the full
  // magnitude compare. With equal exponents it is bypassed.
  assign difference_ab = effective_exponent_a - effective_exponent_b;
  assign difference_ba = effective_exponent_b - effective_exponent_a;
  assign exponent_a_larger = effective_exponent_a >= effective_exponent_b;
  assign distance = exponent_a_larger ? difference_ab : difference_ba;
  assign near_exponents = distance[7:1] == 7'd0;

  // Far-path alignment with sticky
  assign shifter_input = exponent_a_larger ? significand_b : significand_a;
  assign shift = (|distance[7:5]) ? 5'd31 : distance[4:0];
  assign shifted = {shifter_input, 3'b000} >> shift;

  // The sticky bit is taken from a mask of the bits that leave the field, in parallel with the
  // shifter rather than from its output.
  always_comb begin
    for (int j = 0; j < 24; j++) begin
      sticky_mask[j] = shift > 5'(j + 3);
    end
  end

  assign sticky = |(shifter_input & sticky_mask);
  assign small_aligned = (distance == 8'd0) ? {small_significand, 3'b000} : {shifted[26:1], shifted[0] | sticky};

  // Special operands
  assign nan_a = (&exponent_a) & (|operand_a[22:0]);
  assign nan_b = (&exponent_b) & (|operand_b[22:0]);
  assign infinite_a = (&exponent_a) & !(|operand_a[22:0]);
  assign infinite_b = (&exponent_b) & !(|operand_b[22:0]);
  assign special = (&exponent_a) | (&exponent_b);
  assign special_nan = nan_a | nan_b | (infinite_a & infinite_b & effective_sub);
  assign special_sign = infinite_a ? sign_a : sign_b;
  assign invalid = (nan_a & !operand_a[22]) | (nan_b & !operand_b[22]) | (infinite_a & infinite_b & effective_sub);

endmodule
