// Add lane stage A2: close-path normalization and far-path preparation.
// The close path shifts both operands left by the predicted leading-zero count, so its difference
// is exact and needs at most one more shift. The far path finds its one-bit normalization from the
// carry-out or a compare and pre-shifts both operands, so that the LSB always lands on bit 3 and a
// rounding constant can be injected below it. Both paths leave as one carry-save pair.
module sauger_add_prepare (
  input  logic [1:0]  rm,
  input  logic        result_sign,
  input  logic        effective_sub,
  input  logic [7:0]  big_exponent,
  input  logic [23:0] big_significand,
  input  logic [26:0] small_aligned,
  input  logic        near_exponents,
  output logic [27:0] sum_word,
  output logic [27:1] carry_word,
  output logic        close_path,
  output logic        close_subnormal,
  output logic [7:0]  exponent_top,
  output logic [7:0]  exponent_next,
  output logic        overflow_top,
  output logic        overflow_next
);

  localparam logic [1:0] RNE = 2'd0;
  localparam logic [1:0] RDN = 2'd2;
  localparam logic [1:0] RUP = 2'd3;

  logic [4:0]  close_shift;
  logic        close_cancel;
  logic [24:0] close_minuend;
  logic [24:0] close_subtrahend;
  logic [7:0]  close_exponent;
  logic [7:0]  close_exponent_less_one;
  logic        far_overflow;
  logic        far_left;
  logic [27:0] far_x;
  logic [27:0] far_y;
  logic [7:0]  far_exponent;
  logic        round_away;
  logic [2:0]  injection;
  logic [27:0] operand_x;
  logic [27:0] operand_y_raw;
  logic [27:0] operand_y;
  logic [27:0] constant;

  // Close path
  sauger_add_lop u_lop (
    .minuend    ({big_significand, 1'b0}),
    .subtrahend (small_aligned[26:2]),
    .exponent   (big_exponent),
    .shift      (close_shift),
    .cancel     (close_cancel)
  );

  assign close_path = effective_sub & near_exponents & close_cancel;
  assign close_minuend = {big_significand, 1'b0} << close_shift;
  assign close_subtrahend = small_aligned[26:2] << close_shift;
  assign close_exponent = big_exponent - 8'(close_shift);
  assign close_exponent_less_one = big_exponent + ~8'(close_shift);
  assign close_subnormal = close_exponent_less_one == 8'd0;

  // Far-path normalization
  // A sum that carries out of bit 26 is shifted right and a difference that stays below bit 26 is
  // shifted left, the latter only while the exponent stays normal.
  assign far_overflow = !effective_sub & (small_aligned[26:3] > ~big_significand);
  assign far_left = effective_sub & (|big_exponent[7:1]) & (small_aligned > {1'b0, big_significand[22:0], 3'b000});

  always_comb begin
    if (far_overflow) begin
      far_x = {2'b00, big_significand, 2'b00};
      far_y = {2'b00, small_aligned[26:2], small_aligned[1] | small_aligned[0]};
    end else if (far_left) begin
      far_x = {big_significand, 4'b0000};
      far_y = {small_aligned, 1'b0};
    end else begin
      far_x = {1'b0, big_significand, 3'b000};
      far_y = {1'b0, small_aligned};
    end
  end

  assign far_exponent = big_exponent + 8'(far_overflow) - 8'(far_left);

  // Rounding injection below the LSB
  assign round_away = (rm == RUP & !result_sign) | (rm == RDN & result_sign);
  assign injection = (rm == RNE) ? 3'b100 : {3{round_away}};

  // Path merge and carry-save pair
  assign operand_x = close_path ? {close_minuend, 3'b000} : far_x;
  assign operand_y_raw = close_path ? {close_subtrahend, 3'b000} : far_y;
  assign operand_y = effective_sub ? ~operand_y_raw : operand_y_raw;
  assign constant = 28'({1'b0, close_path ? 3'b000 : injection} + {3'b000, effective_sub});
  assign sum_word = operand_x ^ operand_y ^ constant;
  assign carry_word = (operand_x[26:0] & operand_y[26:0]) | (operand_x[26:0] & constant[26:0]) | (operand_y[26:0] & constant[26:0]);

  // Exponent candidates
  // The top candidate applies when the leading one reaches bit 24 of the upper sum, after a
  // rounding carry on the far path or with no cancellation on the close path.
  assign exponent_top = close_path ? close_exponent : far_exponent + 8'd1;
  assign exponent_next = close_path ? close_exponent_less_one : far_exponent;
  assign overflow_top = !close_path & (far_exponent >= 8'd254);
  assign overflow_next = !close_path & (far_exponent == 8'd255);

endmodule
