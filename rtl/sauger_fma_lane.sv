// One FMA lane in five stages: E1 and E2 form the product with a radix-4 Booth tree, E3
// normalizes it, E4 brings in the addend through the far or close path, and E5 adds, rounds and
// writes the result register. Short adds enter E3 directly with operand a and finish in three
// cycles, while long adds carry operand a in the top row of an otherwise zero tree. Every stage
// register sits behind its own clock gate, so only the four valid bits run free.
module sauger_fma_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        gate_en,
  input  logic        iso_en,
  input  logic        in_valid,
  input  logic [2:0]  in_op,
  input  logic [1:0]  in_rm,
  input  logic        in_long,
  input  logic        in_late,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [31:0] in_c,
  output logic [31:0] res_data,
  output logic [4:0]  res_flags
);

  // Operation decode
  logic is_add;
  logic is_multiply_only;
  logic negate_product;
  logic negate_addend;
  logic late;
  logic start_long;
  logic start_short;
  logic pipeline_addend;
  logic operand_enable;

  assign is_add           = in_op[2] & in_op[1];
  assign is_multiply_only = in_op[2] & !in_op[1];
  assign negate_product   = !in_op[2] & in_op[1];
  assign negate_addend    = in_op[0] & !is_multiply_only;
  assign late             = in_late & !is_multiply_only;
  assign start_long       = in_valid & (!is_add | in_long);
  assign start_short      = in_valid & is_add & !in_long;
  assign pipeline_addend  = !is_multiply_only & !late;

  // Operand isolation in front of the Booth recoders. The add operands are always held off the
  // multiplier rows, because a long add passes operand a through the tree.
  assign operand_enable = iso_en ? (in_valid & !is_add) : !is_add;

  // Valid pipeline
  logic e1_valid;
  logic e2_valid;
  logic e3_valid;
  logic e4_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      e4_valid <= 1'b0;
    end else begin
      e1_valid <= start_long;
      e2_valid <= e1_valid;
      e3_valid <= e2_valid | start_short;
      e4_valid <= e3_valid;
    end
  end

  // Clock gates
  logic e1_uses_addend;
  logic e1_clk;
  logic e2_clk;
  logic e3_clk;
  logic e4_clk;
  logic result_clk;
  logic addend1_clk;
  logic addend2_clk;

  sauger_clock_gate u_gate_e1 (
    .clk         (clk),
    .enable      (start_long | !gate_en),
    .test_enable (test_mode),
    .gated_clk   (e1_clk)
  );

  sauger_clock_gate u_gate_e2 (
    .clk         (clk),
    .enable      (e1_valid | !gate_en),
    .test_enable (test_mode),
    .gated_clk   (e2_clk)
  );

  sauger_clock_gate u_gate_e3 (
    .clk         (clk),
    .enable      (e2_valid | start_short | !gate_en),
    .test_enable (test_mode),
    .gated_clk   (e3_clk)
  );

  sauger_clock_gate u_gate_e4 (
    .clk         (clk),
    .enable      (e3_valid | !gate_en),
    .test_enable (test_mode),
    .gated_clk   (e4_clk)
  );

  sauger_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (e4_valid | !rst_n),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  sauger_clock_gate u_gate_addend1 (
    .clk         (clk),
    .enable      ((start_long & pipeline_addend) | !gate_en),
    .test_enable (test_mode),
    .gated_clk   (addend1_clk)
  );

  sauger_clock_gate u_gate_addend2 (
    .clk         (clk),
    .enable      ((e1_valid & e1_uses_addend) | !gate_en),
    .test_enable (test_mode),
    .gated_clk   (addend2_clk)
  );

  // E1: unpack, Booth rows, first compressor level, exponent sum
  logic        a_sign;
  logic [7:0]  a_exponent;
  logic [23:0] a_significand;
  logic        a_zero;
  logic        a_inf;
  logic        a_nan;
  logic        a_snan;
  logic        b_sign;
  logic [7:0]  b_exponent;
  logic [23:0] b_significand;
  logic        b_zero;
  logic        b_inf;
  logic        b_nan;
  logic        b_snan;

  sauger_fma_classify u_classify_a (
    .operand     (in_a),
    .sign        (a_sign),
    .exponent    (a_exponent),
    .significand (a_significand),
    .is_zero     (a_zero),
    .is_inf      (a_inf),
    .is_nan      (a_nan),
    .is_snan     (a_snan)
  );

  sauger_fma_classify u_classify_b (
    .operand     (in_b),
    .sign        (b_sign),
    .exponent    (b_exponent),
    .significand (b_significand),
    .is_zero     (b_zero),
    .is_inf      (b_inf),
    .is_nan      (b_nan),
    .is_snan     (b_snan)
  );

  logic [13:0][47:0] booth_rows;
  logic [47:0]       level1_sum   [3];
  logic [47:0]       level1_carry [3];

  sauger_fma_booth u_booth (
    .multiplicand (a_significand & {24{operand_enable}}),
    .multiplier   (b_significand & {24{operand_enable}}),
    .top_row      (a_significand & {24{in_valid & is_add & in_long}}),
    .rows         (booth_rows)
  );

  for (genvar group = 0; group < 3; group++) begin : g_level1
    sauger_fma_compress42 u_compress (
      .in0   (booth_rows[4*group]),
      .in1   (booth_rows[4*group+1]),
      .in2   (booth_rows[4*group+2]),
      .in3   (booth_rows[4*group+3]),
      .sum   (level1_sum[group]),
      .carry (level1_carry[group])
    );
  end

  // The product exponent is that of significand bit 47.
  logic [9:0] e1_exponent_next;
  logic       e1_sign_next;

  assign e1_exponent_next = is_add ? {2'b00, a_exponent}
                                   : {2'b00, a_exponent} + {2'b00, b_exponent} - 10'd126;
  assign e1_sign_next     = is_add ? a_sign : a_sign ^ b_sign ^ negate_product;

  logic [47:0] e1_rows [8];
  logic [9:0]  e1_exponent;
  logic        e1_sign;
  logic        e1_zero;
  logic        e1_inf;
  logic        e1_nan;
  logic        e1_snan;
  logic        e1_invalid;
  logic [1:0]  e1_rm;
  logic        e1_negate_addend;
  logic        e1_multiply_only;
  logic        e1_late;
  logic [31:0] addend1;

  always_ff @(posedge e1_clk) begin
    e1_rows[0]       <= level1_sum[0];
    e1_rows[1]       <= level1_carry[0];
    e1_rows[2]       <= level1_sum[1];
    e1_rows[3]       <= level1_carry[1];
    e1_rows[4]       <= level1_sum[2];
    e1_rows[5]       <= level1_carry[2];
    e1_rows[6]       <= booth_rows[12];
    e1_rows[7]       <= booth_rows[13];
    e1_exponent      <= e1_exponent_next;
    e1_sign          <= e1_sign_next;
    e1_zero          <= is_add ? a_zero : (a_zero | b_zero);
    e1_inf           <= is_add ? a_inf : ((a_inf | b_inf) & !(a_nan | b_nan));
    e1_nan           <= is_add ? a_nan : (a_nan | b_nan);
    e1_snan          <= is_add ? a_snan : (a_snan | b_snan);
    e1_invalid       <= !is_add & ((a_zero & b_inf) | (a_inf & b_zero));
    e1_rm            <= in_rm;
    e1_negate_addend <= negate_addend;
    e1_multiply_only <= is_multiply_only;
    e1_late          <= late;
    e1_uses_addend   <= pipeline_addend;
  end

  always_ff @(posedge addend1_clk) begin
    addend1 <= in_c;
  end

  // E2: last two compressor levels and the carry-propagate add of the product
  logic [47:0] level2_sum   [2];
  logic [47:0] level2_carry [2];
  logic [47:0] level3_sum;
  logic [47:0] level3_carry;
  logic [47:0] product;

  sauger_fma_compress42 u_level2_low (
    .in0   (e1_rows[0]),
    .in1   (e1_rows[1]),
    .in2   (e1_rows[2]),
    .in3   (e1_rows[3]),
    .sum   (level2_sum[0]),
    .carry (level2_carry[0])
  );

  sauger_fma_compress42 u_level2_high (
    .in0   (e1_rows[4]),
    .in1   (e1_rows[5]),
    .in2   (e1_rows[6]),
    .in3   (e1_rows[7]),
    .sum   (level2_sum[1]),
    .carry (level2_carry[1])
  );

  sauger_fma_compress42 u_level3 (
    .in0   (level2_sum[0]),
    .in1   (level2_carry[0]),
    .in2   (level2_sum[1]),
    .in3   (level2_carry[1]),
    .sum   (level3_sum),
    .carry (level3_carry)
  );

  sauger_fma_adder #(
    .WIDTH (48)
  ) u_product_adder (
    .augend       (level3_sum),
    .addend       (level3_carry),
    .carry_in     (1'b0),
    .sum          (product),
    .sum_plus_one (),
    .carry_out    ()
  );

  logic [47:0] e2_product;
  logic [9:0]  e2_exponent;
  logic        e2_sign;
  logic        e2_zero;
  logic        e2_inf;
  logic        e2_nan;
  logic        e2_snan;
  logic        e2_invalid;
  logic [1:0]  e2_rm;
  logic        e2_negate_addend;
  logic        e2_multiply_only;
  logic        e2_late;
  logic [31:0] addend2;

  always_ff @(posedge e2_clk) begin
    e2_product       <= product;
    e2_exponent      <= e1_exponent;
    e2_sign          <= e1_sign;
    e2_zero          <= e1_zero;
    e2_inf           <= e1_inf;
    e2_nan           <= e1_nan;
    e2_snan          <= e1_snan;
    e2_invalid       <= e1_invalid;
    e2_rm            <= e1_rm;
    e2_negate_addend <= e1_negate_addend;
    e2_multiply_only <= e1_multiply_only;
    e2_late          <= e1_late;
  end

  always_ff @(posedge addend2_clk) begin
    addend2 <= addend1;
  end

  // E3: a short add replaces the product with operand a
  logic        e3_zero_in;
  logic [47:0] normalized;
  logic [9:0]  normalized_exponent;
  logic [9:0]  lowest_weight;
  logic [23:0] addend_scale;

  assign e3_zero_in = start_short ? a_zero : e2_zero;

  sauger_fma_normalize u_normalize (
    .select_operand      (start_short),
    .product             (e2_product),
    .product_exponent    (e2_exponent),
    .product_zero        (e2_zero),
    .operand             (a_significand),
    .operand_exponent    (a_exponent),
    .operand_zero        (a_zero),
    .normalized          (normalized),
    .normalized_exponent (normalized_exponent),
    .lowest_weight       (lowest_weight),
    .addend_scale        (addend_scale)
  );

  logic [47:0] e3_significand;
  logic [9:0]  e3_exponent;
  logic [9:0]  e3_lowest_weight;
  logic [23:0] e3_addend_scale;
  logic        e3_sign;
  logic        e3_zero;
  logic        e3_inf;
  logic        e3_nan;
  logic        e3_snan;
  logic        e3_invalid;
  logic [1:0]  e3_rm;
  logic        e3_negate_addend;
  logic        e3_multiply_only;
  logic [31:0] addend3;
  logic        addend3_exponent_zero;

  always_ff @(posedge e3_clk) begin
    e3_significand   <= normalized;
    e3_exponent      <= normalized_exponent;
    e3_lowest_weight <= lowest_weight;
    e3_addend_scale  <= addend_scale;
    e3_zero          <= e3_zero_in;
    if (start_short) begin
      e3_sign          <= a_sign;
      e3_inf           <= a_inf;
      e3_nan           <= a_nan;
      e3_snan          <= a_snan;
      e3_invalid       <= 1'b0;
      e3_rm            <= in_rm;
      e3_negate_addend <= negate_addend;
      e3_multiply_only <= 1'b0;
    end else begin
      e3_sign          <= e2_sign;
      e3_inf           <= e2_inf;
      e3_nan           <= e2_nan;
      e3_snan          <= e2_snan;
      e3_invalid       <= e2_invalid;
      e3_rm            <= e2_rm;
      e3_negate_addend <= e2_negate_addend;
      e3_multiply_only <= e2_multiply_only;
    end
  end

  // The addend that E4 will see. A late addend is the value that the result register holds
  // during E4, taken here from E5 as it is written, so that E4 starts without a select. A
  // multiply adds -0.
  logic        next_late;
  logic        next_multiply_only;
  logic [31:0] pipeline_value;
  logic [31:0] late_value;
  logic        late_exponent_zero;
  logic [31:0] result;
  logic [4:0]  flags;
  logic        result_exponent_zero;
  logic        res_exponent_zero;

  assign next_late          = start_short ? late : e2_late;
  assign next_multiply_only = !start_short & e2_multiply_only;
  assign pipeline_value     = start_short ? in_c : addend2;
  assign late_value         = e4_valid ? result : res_data;
  assign late_exponent_zero = e4_valid ? result_exponent_zero : res_exponent_zero;

  // The register keeps exponent 1 in place of 0, and the zero test beside it.
  logic pipeline_exponent_zero;

  assign pipeline_exponent_zero = pipeline_value[30:23] == 8'h00;

  always_ff @(posedge e3_clk) begin
    if (next_late) begin
      addend3               <= {late_value[31:24], late_value[23] | late_exponent_zero,
                                late_value[22:0]};
      addend3_exponent_zero <= late_exponent_zero;
    end else if (next_multiply_only) begin
      addend3               <= 32'h80800000;
      addend3_exponent_zero <= 1'b1;
    end else begin
      addend3               <= {pipeline_value[31:24], pipeline_value[23] | pipeline_exponent_zero,
                                pipeline_value[22:0]};
      addend3_exponent_zero <= pipeline_exponent_zero;
    end
  end

  // E4: far and close paths
  logic [49:0] sum_a;
  logic [49:0] sum_b;
  logic        carry_in;
  logic        sticky;
  logic [8:0]  window_frame;
  logic [5:0]  window_shift;
  logic        result_sign;
  logic        result_nan;
  logic        result_inf;
  logic        result_zero;
  logic        result_invalid;

  sauger_fma_align u_align (
    .product_significand  (e3_significand),
    .product_exponent     (e3_exponent),
    .lowest_weight        (e3_lowest_weight),
    .addend_scale         (e3_addend_scale),
    .product_sign         (e3_sign),
    .product_zero         (e3_zero),
    .product_inf          (e3_inf),
    .product_nan          (e3_nan),
    .product_snan         (e3_snan),
    .product_invalid      (e3_invalid),
    .addend               (addend3),
    .addend_exponent_zero (addend3_exponent_zero),
    .addend_negate        (e3_negate_addend),
    .multiply_only        (e3_multiply_only),
    .rounding_mode        (e3_rm),
    .sum_a                (sum_a),
    .sum_b                (sum_b),
    .carry_in             (carry_in),
    .sticky               (sticky),
    .window_frame         (window_frame),
    .window_shift         (window_shift),
    .result_sign          (result_sign),
    .result_nan           (result_nan),
    .result_inf           (result_inf),
    .result_zero          (result_zero),
    .result_invalid       (result_invalid)
  );

  logic [49:0] e4_sum_a;
  logic [49:0] e4_sum_b;
  logic        e4_carry_in;
  logic        e4_sticky;
  logic [8:0]  e4_window_frame;
  logic [5:0]  e4_window_shift;
  logic        e4_sign;
  logic [1:0]  e4_rm;
  logic        e4_nan;
  logic        e4_inf;
  logic        e4_zero;
  logic        e4_invalid;

  always_ff @(posedge e4_clk) begin
    e4_sum_a        <= sum_a;
    e4_sum_b        <= sum_b;
    e4_carry_in     <= carry_in;
    e4_sticky       <= sticky;
    e4_window_frame <= window_frame;
    e4_window_shift <= window_shift;
    e4_sign         <= result_sign;
    e4_rm           <= e3_rm;
    e4_nan          <= result_nan;
    e4_inf          <= result_inf;
    e4_zero         <= result_zero;
    e4_invalid      <= result_invalid;
  end

  // E5: dual adder, rounding, special cases, result register
  sauger_fma_round u_round (
    .sum_a           (e4_sum_a),
    .sum_b           (e4_sum_b),
    .carry_in        (e4_carry_in),
    .sticky          (e4_sticky),
    .window_frame    (e4_window_frame),
    .window_shift    (e4_window_shift),
    .result_sign     (e4_sign),
    .rounding_mode   (e4_rm),
    .result_nan      (e4_nan),
    .result_inf      (e4_inf),
    .result_zero     (e4_zero),
    .result_invalid  (e4_invalid),
    .result          (result),
    .flags           (flags),
    .exponent_zero   (result_exponent_zero)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      res_data          <= 32'h0;
      res_flags         <= 5'h0;
      res_exponent_zero <= 1'b1;
    end else begin
      res_data          <= result;
      res_flags         <= flags;
      res_exponent_zero <= result_exponent_zero;
    end
  end

endmodule
