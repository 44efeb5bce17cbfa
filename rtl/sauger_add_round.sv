// Add lane stage A3: dual adder, rounding and result selection.
// The upper 25 bits of the carry-save pair are added as sum and sum + 1, and the carry of the three
// low bits picks one of them, which after the injection in A2 is already the rounded far-path
// result. The close path is exact and only takes the one-bit correction of the prediction.
module sauger_add_round (
  input  logic [1:0]  rm,
  input  logic        result_sign,
  input  logic [27:0] sum_word,
  input  logic [27:1] carry_word,
  input  logic        close_path,
  input  logic        close_subnormal,
  input  logic [7:0]  exponent_top,
  input  logic [7:0]  exponent_next,
  input  logic        overflow_top,
  input  logic        overflow_next,
  input  logic        exact_cancel,
  input  logic        special,
  input  logic        special_nan,
  input  logic        special_sign,
  input  logic        invalid,
  output logic [31:0] result,
  output logic [4:0]  flags
);

  localparam logic [1:0] RNE = 2'd0;
  localparam logic [1:0] RDN = 2'd2;
  localparam logic [1:0] RUP = 2'd3;

  logic [3:0]  low_sum;
  logic [24:0] upper_sum;
  logic [24:0] upper_sum_plus_one;
  logic [24:0] rounded;
  logic        round_away;
  logic [2:0]  injection;
  logic        tie;
  logic        correct;
  logic        next_position;
  logic [22:0] fraction;
  logic [7:0]  exponent;
  logic        overflow;
  logic        overflow_to_infinity;
  logic        inexact;

  // Low bits and dual adder
  assign low_sum = {1'b0, sum_word[2:0]} + {1'b0, carry_word[2:1], 1'b0};

  sauger_add_dual_adder #(
    .WIDTH (25)
  ) u_adder (
    .a            (sum_word[27:3]),
    .b            (carry_word[27:3]),
    .sum          (upper_sum),
    .sum_plus_one (upper_sum_plus_one)
  );

  assign rounded = low_sum[3] ? upper_sum_plus_one : upper_sum;

  // Rounding state of the far path
  // The low bits hold the discarded part plus the injection. The result is exact when they equal
  // the injection, and a round-to-nearest tie leaves them all zero.
  assign round_away = (rm == RUP & !result_sign) | (rm == RDN & result_sign);
  assign injection = (rm == RNE) ? 3'b100 : {3{round_away}};
  assign tie = !close_path & (rm == RNE) & (low_sum[2:0] == 3'b000);
  assign inexact = !close_path & (low_sum[2:0] != injection);

  // Significand and exponent
  // A close-path difference that lost its top bit is shifted left once more, unless the exponent
  // already stands at 1 and the result is subnormal.
  assign correct = close_path & !rounded[24] & !close_subnormal;
  assign fraction = correct ? rounded[22:0] : (close_path ? rounded[23:1] : {rounded[22:1], rounded[0] & !tie});
  assign next_position = close_path ? correct : rounded[23];
  assign exponent = rounded[24] ? exponent_top : (next_position ? exponent_next : 8'd0);

  // Overflow
  assign overflow = rounded[24] ? overflow_top : overflow_next;
  assign overflow_to_infinity = (rm == RNE) | round_away;

  // Result and flags {NV, DZ, OF, UF, NX}
  // UF stays clear because a sum or difference that lands below the normal range is always exact.
  always_comb begin
    if (special) begin
      result = special_nan ? 32'h7FC0_0000 : {special_sign, 31'h7F80_0000};
    end else if (overflow) begin
      result = overflow_to_infinity ? {result_sign, 31'h7F80_0000} : {result_sign, 31'h7F7F_FFFF};
    end else if (exact_cancel) begin
      result = {rm == RDN, 31'd0};
    end else begin
      result = {result_sign, exponent, fraction};
    end
  end

  assign flags = {invalid, 1'b0, overflow & !special, 1'b0, (overflow | inexact) & !special};

endmodule
