// One lane of an add pipe: binary32 FADD and FSUB in three stages on close and far paths.
// A1 swaps and aligns, A2 normalizes the close path from a leading-one prediction and prepares the
// far path, and A3 adds with a dual adder that rounds as it adds, following the far and close data
// path adder of "Design of an ASIC-Based High Speed 32-bit Floating Point Adder", section IV.D.
// Each stage register has its own clock gate, opened by the valid of the operation it captures.
module sauger_add_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        gate_en,
  input  logic        in_valid,
  input  logic        in_op,
  input  logic [1:0]  in_rm,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  output logic [31:0] res_data,
  output logic [4:0]  res_flags
);

  // Stage A1 outputs
  logic        a1_result_sign;
  logic        a1_effective_sub;
  logic [7:0]  a1_big_exponent;
  logic [23:0] a1_big_significand;
  logic [26:0] a1_small_aligned;
  logic        a1_near_exponents;
  logic        a1_exact_cancel;
  logic        a1_special;
  logic        a1_special_nan;
  logic        a1_special_sign;
  logic        a1_invalid;

  // Stage A2 registers and outputs
  logic        a2_valid;
  logic [1:0]  a2_rm;
  logic        a2_result_sign;
  logic        a2_effective_sub;
  logic [7:0]  a2_big_exponent;
  logic [23:0] a2_big_significand;
  logic [26:0] a2_small_aligned;
  logic        a2_near_exponents;
  logic        a2_exact_cancel;
  logic        a2_special;
  logic        a2_special_nan;
  logic        a2_special_sign;
  logic        a2_invalid;
  logic [27:0] a2_sum_word;
  logic [27:1] a2_carry_word;
  logic        a2_close_path;
  logic        a2_close_subnormal;
  logic [7:0]  a2_exponent_top;
  logic [7:0]  a2_exponent_next;
  logic        a2_overflow_top;
  logic        a2_overflow_next;

  // Stage A3 registers and outputs
  logic        a3_valid;
  logic [1:0]  a3_rm;
  logic        a3_result_sign;
  logic        a3_exact_cancel;
  logic        a3_special;
  logic        a3_special_nan;
  logic        a3_special_sign;
  logic        a3_invalid;
  logic [27:0] a3_sum_word;
  logic [27:1] a3_carry_word;
  logic        a3_close_path;
  logic        a3_close_subnormal;
  logic [7:0]  a3_exponent_top;
  logic [7:0]  a3_exponent_next;
  logic        a3_overflow_top;
  logic        a3_overflow_next;
  logic [31:0] a3_result;
  logic [4:0]  a3_flags;

  logic        a2_clk;
  logic        a3_clk;
  logic        result_clk;

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a2_valid <= 1'b0;
      a3_valid <= 1'b0;
    end else begin
      a2_valid <= in_valid;
      a3_valid <= a2_valid;
    end
  end

  // Stage A1
  sauger_add_align u_align (
    .op              (in_op),
    .operand_a       (in_a),
    .operand_b       (in_b),
    .result_sign     (a1_result_sign),
    .effective_sub   (a1_effective_sub),
    .big_exponent    (a1_big_exponent),
    .big_significand (a1_big_significand),
    .small_aligned   (a1_small_aligned),
    .near_exponents  (a1_near_exponents),
    .exact_cancel    (a1_exact_cancel),
    .special         (a1_special),
    .special_nan     (a1_special_nan),
    .special_sign    (a1_special_sign),
    .invalid         (a1_invalid)
  );

  sauger_clock_gate u_gate_a2 (
    .clk         (clk),
    .enable      (in_valid | !gate_en),
    .test_enable (test_mode),
    .gated_clk   (a2_clk)
  );

  always_ff @(posedge a2_clk) begin
    a2_rm <= in_rm;
    a2_result_sign <= a1_result_sign;
    a2_effective_sub <= a1_effective_sub;
    a2_big_exponent <= a1_big_exponent;
    a2_big_significand <= a1_big_significand;
    a2_small_aligned <= a1_small_aligned;
    a2_near_exponents <= a1_near_exponents;
    a2_exact_cancel <= a1_exact_cancel;
    a2_special <= a1_special;
    a2_special_nan <= a1_special_nan;
    a2_special_sign <= a1_special_sign;
    a2_invalid <= a1_invalid;
  end

  // Stage A2
  sauger_add_prepare u_prepare (
    .rm              (a2_rm),
    .result_sign     (a2_result_sign),
    .effective_sub   (a2_effective_sub),
    .big_exponent    (a2_big_exponent),
    .big_significand (a2_big_significand),
    .small_aligned   (a2_small_aligned),
    .near_exponents  (a2_near_exponents),
    .sum_word        (a2_sum_word),
    .carry_word      (a2_carry_word),
    .close_path      (a2_close_path),
    .close_subnormal (a2_close_subnormal),
    .exponent_top    (a2_exponent_top),
    .exponent_next   (a2_exponent_next),
    .overflow_top    (a2_overflow_top),
    .overflow_next   (a2_overflow_next)
  );

  sauger_clock_gate u_gate_a3 (
    .clk         (clk),
    .enable      (a2_valid | !gate_en),
    .test_enable (test_mode),
    .gated_clk   (a3_clk)
  );

  always_ff @(posedge a3_clk) begin
    a3_rm <= a2_rm;
    a3_result_sign <= a2_result_sign;
    a3_exact_cancel <= a2_exact_cancel;
    a3_special <= a2_special;
    a3_special_nan <= a2_special_nan;
    a3_special_sign <= a2_special_sign;
    a3_invalid <= a2_invalid;
    a3_sum_word <= a2_sum_word;
    a3_carry_word <= a2_carry_word;
    a3_close_path <= a2_close_path;
    a3_close_subnormal <= a2_close_subnormal;
    a3_exponent_top <= a2_exponent_top;
    a3_exponent_next <= a2_exponent_next;
    a3_overflow_top <= a2_overflow_top;
    a3_overflow_next <= a2_overflow_next;
  end

  // Stage A3
  sauger_add_round u_round (
    .rm              (a3_rm),
    .result_sign     (a3_result_sign),
    .sum_word        (a3_sum_word),
    .carry_word      (a3_carry_word),
    .close_path      (a3_close_path),
    .close_subnormal (a3_close_subnormal),
    .exponent_top    (a3_exponent_top),
    .exponent_next   (a3_exponent_next),
    .overflow_top    (a3_overflow_top),
    .overflow_next   (a3_overflow_next),
    .exact_cancel    (a3_exact_cancel),
    .special         (a3_special),
    .special_nan     (a3_special_nan),
    .special_sign    (a3_special_sign),
    .invalid         (a3_invalid),
    .result          (a3_result),
    .flags           (a3_flags)
  );

  // Result register
  // The reset is part of the gate enable because the register is only clocked through the gate.
  sauger_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (a3_valid | !rst_n),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      res_data <= 32'd0;
      res_flags <= 5'd0;
    end else begin
      res_data <= a3_result;
      res_flags <= a3_flags;
    end
  end

endmodule
