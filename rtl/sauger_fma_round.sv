// E5 of the FMA lane: the dual adder rounds as it adds. The low 26 bits of the window are summed
// on their own and give the carry, the guard bits and the sticky bits. The high 24 bits pass a
// row of half adders, which frees their lowest carry position, so that one compound adder over
// bits 23:1 supplies the high sum plus 0, 1 and 2. The selection then covers a result with its
// leading one at bit 49 or bit 48 and a round-up of either, without a second carry chain.
module sauger_fma_round (
  input  logic [49:0] sum_a,
  input  logic [49:0] sum_b,
  input  logic        carry_in,
  input  logic        sticky,
  input  logic [8:0]  window_frame,
  input  logic [5:0]  window_shift,
  input  logic        result_sign,
  input  logic [1:0]  rounding_mode,
  input  logic        result_nan,
  input  logic        result_inf,
  input  logic        result_zero,
  input  logic        result_invalid,
  output logic [31:0] result,
  output logic [4:0]  flags,
  output logic        exponent_zero
);

  localparam logic [1:0] RNE = 2'd0;
  localparam logic [1:0] RTZ = 2'd1;
  localparam logic [1:0] RDN = 2'd2;
  localparam logic [1:0] RUP = 2'd3;

  function automatic logic round_up(input logic [1:0] mode, input logic sign, input logic lsb,
                                    input logic guard, input logic rest);
    case (mode)
      RNE:     return guard & (rest | lsb);
      RTZ:     return 1'b0;
      RDN:     return sign & (guard | rest);
      default: return !sign & (guard | rest);
    endcase
  endfunction

  // Low part
  logic [25:0] low_sum;
  logic        low_carry;

  sauger_fma_adder #(
    .WIDTH (26)
  ) u_low_adder (
    .augend       (sum_a[25:0]),
    .addend       (sum_b[25:0]),
    .carry_in     (carry_in),
    .sum          (low_sum),
    .sum_plus_one (),
    .carry_out    (low_carry)
  );

  // High part
  logic [23:0] half_sum;
  logic [23:0] half_carry;
  logic [22:0] upper;
  logic [22:0] upper_plus_one;
  logic [23:0] high [3];
  logic [23:0] high_sum;
  logic        window_overflow;

  assign half_sum   = sum_a[49:26] ^ sum_b[49:26];
  assign half_carry = {sum_a[48:26] & sum_b[48:26], 1'b0};

  sauger_fma_adder #(
    .WIDTH (23)
  ) u_high_adder (
    .augend       (half_sum[23:1]),
    .addend       (half_carry[23:1]),
    .carry_in     (1'b0),
    .sum          (upper),
    .sum_plus_one (upper_plus_one),
    .carry_out    ()
  );

  assign high[0]         = {upper, half_sum[0]};
  assign high[1]         = half_sum[0] ? {upper_plus_one, 1'b0} : {upper, 1'b1};
  assign high[2]         = {upper_plus_one, half_sum[0]};
  assign high_sum        = low_carry ? high[1] : high[0];
  assign window_overflow = high_sum[23];

  // Rounding decisions for a leading one at bit 49 (upper) and at bit 48 (lower)
  logic        upper_rest;
  logic        lower_rest;
  logic        finer_rest;
  logic        upper_round;
  logic        lower_round;
  logic        finer_round;
  logic [23:0] upper_rounded;
  logic [23:0] lower_rounded;

  // Zero tests of the low sum bits straight from the operands, in parallel with the adder: the
  // sum is zero up to bit k exactly when every propagate equals the carry that a zero sum below
  // it would produce.
  logic [25:0] low_propagate;
  logic [25:0] zero_term;

  assign low_propagate = sum_a[25:0] ^ sum_b[25:0];
  assign zero_term     = ~(low_propagate ^ {sum_a[24:0] | sum_b[24:0], carry_in});

  assign upper_rest  = !(&zero_term[24:0]) | sticky;
  assign lower_rest  = !(&zero_term[23:0]) | sticky;
  assign finer_rest  = !(&zero_term[22:0]) | sticky;
  assign upper_round = round_up(rounding_mode, result_sign, half_sum[0] ^ low_carry, low_sum[25],
                                upper_rest);
  assign lower_round = round_up(rounding_mode, result_sign, low_sum[25], low_sum[24], lower_rest);
  assign finer_round = round_up(rounding_mode, result_sign, 1'b1, low_sum[23], finer_rest);

  // One-hot picks of the high sum plus 0, 1 or 2
  logic       lower_increment;
  logic [2:0] upper_pick;
  logic [2:0] lower_pick;

  function automatic logic [23:0] pick(input logic [2:0] one_hot, input logic [23:0] plus_zero,
                                       input logic [23:0] plus_one, input logic [23:0] plus_two);
    return ({24{one_hot[0]}} & plus_zero) | ({24{one_hot[1]}} & plus_one)
         | ({24{one_hot[2]}} & plus_two);
  endfunction

  assign lower_increment = low_sum[25] & lower_round;
  assign upper_pick      = {low_carry & upper_round, low_carry ^ upper_round,
                            !(low_carry | upper_round)};
  assign lower_pick      = {low_carry & lower_increment, low_carry ^ lower_increment,
                            !(low_carry | lower_increment)};
  assign upper_rounded   = pick(upper_pick, high[0], high[1], high[2]);
  assign lower_rounded   = pick(lower_pick, high[0], high[1], high[2]);

  // Exponent candidates, each with its own overflow test
  logic [8:0]  exponent_below;
  logic [8:0]  exponent_plus_one;
  logic [8:0]  exponent_plus_two;
  logic        overflow_at;
  logic        overflow_plus_one;
  logic        overflow_plus_two;
  logic [8:0]  exponent;
  logic        overflow;
  logic [22:0] fraction;
  logic        inexact;
  logic        tiny;

  // The exponent of window bit 48 is never below 1.
  logic [8:0] window_exponent;

  assign window_exponent   = window_frame - 9'(window_shift);
  assign exponent_below    = window_exponent - 9'd1;
  assign exponent_plus_one = window_exponent + 9'd1;
  assign exponent_plus_two = window_exponent + 9'd2;
  assign overflow_at       = window_exponent >= 9'd255;
  assign overflow_plus_one = window_exponent >= 9'd254;
  assign overflow_plus_two = window_exponent >= 9'd253;

  // Tininess is judged after rounding with an unbounded exponent. A result that rounds up to the
  // smallest normal only at the subnormal grid is still tiny when rounding one place lower would
  // have stayed below it.
  always_comb begin
    if (window_overflow) begin
      exponent = upper_rounded[23] ? exponent_plus_one : exponent_plus_two;
      overflow = upper_rounded[23] ? overflow_plus_one : overflow_plus_two;
      fraction = upper_rounded[22:0];
      inexact  = low_sum[25] | upper_rest;
      tiny     = 1'b0;
    end else begin
      exponent = lower_rounded[23] ? exponent_plus_one
               : (lower_rounded[22] ? window_exponent : exponent_below);
      overflow = lower_rounded[23] ? overflow_plus_one : overflow_at;
      fraction = {lower_rounded[21:0], low_sum[25] ^ lower_round};
      inexact  = low_sum[24] | lower_rest;
      tiny     = (window_exponent == 9'd1) & !high_sum[22]
               & !(lower_rounded[22] & low_sum[24] & finer_round);
    end
  end

  // Result and flags
  logic        overflow_to_infinity;
  logic        special;
  logic [31:0] special_result;

  assign overflow_to_infinity = (rounding_mode == RNE)
                              | ((rounding_mode == RDN) & result_sign)
                              | ((rounding_mode == RUP) & !result_sign);
  assign special              = result_nan | result_inf | result_zero;

  always_comb begin
    if (result_nan) begin
      special_result = 32'h7FC00000;
    end else if (result_inf) begin
      special_result = {result_sign, 8'hFF, 23'h0};
    end else begin
      special_result = {result_sign, 31'h0};
    end
  end

  // Exponent field of zero, for a late addend in the next operation
  assign exponent_zero = !result_nan & !result_inf
      & (result_zero | (!overflow & !window_overflow & !lower_rounded[23] & !lower_rounded[22]));

  always_comb begin
    if (special) begin
      result = special_result;
      flags  = {result_nan & result_invalid, 4'b0000};
    end else if (overflow) begin
      result = overflow_to_infinity ? {result_sign, 8'hFF, 23'h0} : {result_sign, 8'hFE, 23'h7FFFFF};
      flags  = 5'b00101;
    end else begin
      result = {result_sign, exponent[7:0], fraction};
      flags  = {3'b000, tiny & inexact, inexact};
    end
  end

endmodule
