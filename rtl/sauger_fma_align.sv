// E4 of the FMA lane: the addend meets the normalized product. Effective additions and
// subtractions with an exponent difference of two or more take the far path, which shifts the
// operand with the smaller exponent right and collects its sticky bit. Subtractions with a
// difference of at most one take the close path, which predicts the leading one of the difference
// and shifts both operands left before the adder, as in "Floating-Point Fused Multiply-Add: Reduced
// Latency for Floating-Point Addition", section 3. Both paths place the result in a 50-bit window
// whose bit 48 has exponent window_frame - window_shift, so that E5 only adds and rounds at one of
// two places.
module sauger_fma_align (
  input  logic [47:0] product_significand,
  input  logic [9:0]  product_exponent,
  input  logic [9:0]  lowest_weight,
  input  logic [23:0] addend_scale,
  input  logic        product_sign,
  input  logic        product_zero,
  input  logic        product_inf,
  input  logic        product_nan,
  input  logic        product_snan,
  input  logic        product_invalid,
  input  logic [31:0] addend,
  input  logic        addend_exponent_zero,
  input  logic        addend_negate,
  input  logic        multiply_only,
  input  logic [1:0]  rounding_mode,
  output logic [49:0] sum_a,
  output logic [49:0] sum_b,
  output logic        carry_in,
  output logic        sticky,
  output logic [8:0]  window_frame,
  output logic [5:0]  window_shift,
  output logic        result_sign,
  output logic        result_nan,
  output logic        result_inf,
  output logic        result_zero,
  output logic        result_invalid
);

  localparam logic [1:0] RDN = 2'd2;

  logic        addend_sign_raw;
  logic [7:0]  addend_exponent;
  logic [23:0] addend_significand;
  logic        addend_zero;
  logic        addend_inf;
  logic        addend_nan;
  logic        addend_snan;
  logic        addend_sign;
  logic        subtract;

  // Addend fields. The exponent field already holds 1 for a subnormal or zero addend, whose zero
  // test was made a cycle earlier.
  logic exponent_ones;
  logic fraction_zero;

  assign exponent_ones      = addend[30:23] == 8'hFF;
  assign fraction_zero      = addend[22:0] == 23'h0;
  assign addend_sign_raw    = addend[31];
  assign addend_exponent    = addend[30:23];
  assign addend_significand = {!addend_exponent_zero, addend[22:0]};
  assign addend_zero        = addend_exponent_zero & fraction_zero;
  assign addend_inf         = exponent_ones & fraction_zero;
  assign addend_nan         = exponent_ones & !fraction_zero;
  assign addend_snan        = exponent_ones & !fraction_zero & !addend[22];

  assign addend_sign = addend_sign_raw ^ addend_negate;
  assign subtract    = product_sign ^ addend_sign;

  // Exponent difference
  logic [10:0] product_exponent_wide;
  logic [10:0] addend_exponent_wide;
  logic [10:0] difference;
  logic [10:0] difference_negated;
  logic        product_ahead;
  logic        near;
  logic        close;
  logic [8:0]  frame;

  assign product_exponent_wide = {product_exponent[9], product_exponent};
  assign addend_exponent_wide  = {3'b000, addend_exponent};
  assign difference            = product_exponent_wide - addend_exponent_wide;
  assign difference_negated    = addend_exponent_wide - product_exponent_wide;
  assign product_ahead         = !difference[10];

  // The close-path test reads equality of the exponents, or of one and the other plus one, off
  // the operands without a carry chain: x + y + c is zero exactly when each propagate equals the
  // carry that a zero sum below it would send.
  function automatic logic sum_is_zero(input logic [10:0] x, input logic [10:0] y, input logic c);
    return &(~((x ^ y) ^ {x[9:0] | y[9:0], c}));
  endfunction

  assign near  = sum_is_zero(product_exponent_wide, ~addend_exponent_wide, 1'b1)
               | sum_is_zero(product_exponent_wide, ~addend_exponent_wide, 1'b0)
               | sum_is_zero(addend_exponent_wide, ~product_exponent_wide, 1'b0);
  assign close = subtract & near;
  assign frame = product_ahead ? product_exponent[8:0] : {1'b0, addend_exponent};

  // Far path
  // Each operand has its own right shifter, so neither waits for the exponent compare. An
  // effective subtraction keeps the leading bit of the larger operand at 49, since its result lies
  // between half and twice that operand. Otherwise, and always at the minimum exponent, the
  // leading bit sits at 48, or a subnormal would round one place too low.
  logic        product_window;
  logic        addend_window;
  logic        shift_window;
  logic [49:0] product_placed_high;
  logic [49:0] product_placed_low;
  logic [49:0] addend_placed_high;
  logic [49:0] addend_placed_low;
  logic [49:0] product_moving;
  logic [49:0] addend_moving;
  logic [49:0] product_moved;
  logic [49:0] addend_moved;
  logic [49:0] far_fixed;
  logic [49:0] far_shifted;
  logic [4:0]  addend_trailing;
  logic [10:0] product_lowest_kept;
  logic        product_lost;
  logic        addend_lost;
  logic        far_sticky;

  // The window is set by the frame: the addend's exponent when the product moves, and the
  // product's when the addend moves.
  assign product_window      = subtract & (addend_exponent > 8'd1);
  assign addend_window       = subtract & (product_exponent_wide > 11'sd1);
  assign shift_window        = product_ahead ? addend_window : product_window;
  assign product_placed_high = {product_significand, 2'b00};
  assign product_placed_low  = {1'b0, product_significand, 1'b0};
  assign addend_placed_high  = {addend_significand, 26'h0};
  assign addend_placed_low   = {1'b0, addend_significand, 25'h0};
  assign product_moving      = product_window ? product_placed_high : product_placed_low;
  assign addend_moving       = addend_window ? addend_placed_high : addend_placed_low;
  assign product_moved       = (difference_negated[10:6] != 5'h00) ? 50'h0
                             : product_moving >> difference_negated[5:0];
  assign addend_moved        = (difference[10:6] != 5'h00) ? 50'h0 : addend_moving >> difference[5:0];
  assign far_fixed           = product_ahead ? (addend_window ? product_placed_high : product_placed_low)
                                             : (product_window ? addend_placed_high : addend_placed_low);
  assign far_shifted         = product_ahead ? addend_moved : product_moved;

  // Sticky. The product's lowest set bit is lost when its exponent falls below the window,
  // which E3 prepared as lowest_weight. The addend's uses its trailing-zero count.
  logic [23:0] reversed_addend;

  always_comb begin
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      reversed_addend[bit_index] = addend_significand[23-bit_index];
    end
  end

  sauger_lzc #(
    .WIDTH (24)
  ) u_addend_trailing (
    .value (reversed_addend),
    .count (addend_trailing)
  );

  assign product_lowest_kept = {lowest_weight[9], lowest_weight} + 11'd1 + 11'(product_window);
  assign product_lost        = !product_zero
                             & ($signed(product_lowest_kept) < $signed(addend_exponent_wide));
  assign addend_lost         = (addend_significand != 24'h0)
                             & ((difference[10:6] != 5'h00)
                                | (7'(addend_trailing) + 7'd25 + 7'(addend_window)
                                   < {1'b0, difference[5:0]}));
  assign far_sticky          = product_ahead ? addend_lost : product_lost;

  // Far-path order check for a subnormal or zero addend ahead of a tiny product.
  // The exponents alone then do not tell which operand is larger, so the addend is compared with
  // the product in units of the smallest subnormal, as prepared by E3.
  logic addend_unnormal;
  logic reversible;
  logic product_rest;
  logic product_larger;
  logic reverse_equal;

  assign addend_unnormal = !addend_significand[23];
  assign reversible      = subtract & !product_ahead & addend_unnormal;
  assign product_rest    = !product_zero & ($signed(lowest_weight) < 10'sd25);
  assign product_larger  = (addend_scale > addend_significand)
                         | ((addend_scale == addend_significand) & product_rest);
  assign reverse_equal   = (addend_scale == addend_significand) & !product_rest;

  // Close path
  // The path is taken only for a difference of -1, 0 or 1, which the two low exponent bits tell
  // apart without waiting for the full subtraction.
  logic [1:0]  low_difference;
  logic        close_addend_ahead;
  logic        close_product_ahead;
  logic [8:0]  close_frame;
  logic [49:0] close_product;
  logic [49:0] close_addend;
  logic        close_product_larger;
  logic        close_equal;
  logic [49:0] close_limit;
  logic [5:0]  close_shift;
  logic [49:0] close_product_shifted;
  logic [49:0] close_addend_shifted;

  assign low_difference       = product_exponent[1:0] - addend_exponent[1:0];
  assign close_addend_ahead   = low_difference == 2'b11;
  assign close_product_ahead  = low_difference == 2'b01;
  assign close_frame          = close_addend_ahead ? {1'b0, addend_exponent} : product_exponent[8:0];
  assign close_product        = close_addend_ahead ? {2'b00, product_significand}
                                                   : {1'b0, product_significand, 1'b0};
  assign close_addend         = close_product_ahead ? {2'b00, addend_significand, 24'h0}
                                                    : {1'b0, addend_significand, 25'h0};
  assign close_product_larger = close_product > close_addend;
  assign close_equal          = close_product == close_addend;

  // The count may take bit 48 down to exponent 1 and no further. Both candidate frames are
  // decoded before the select.
  always_comb begin
    for (int bit_index = 0; bit_index < 50; bit_index++) begin
      if (bit_index == 0) begin
        close_limit[bit_index] = 1'b0;
      end else if (close_addend_ahead) begin
        close_limit[bit_index] = addend_exponent_wide == 11'(50 - bit_index);
      end else begin
        close_limit[bit_index] = product_exponent_wide == 11'(50 - bit_index);
      end
    end
  end

  sauger_fma_lop u_lop (
    .product       (product_significand),
    .addend        (addend_significand),
    .addend_ahead  (close_addend_ahead),
    .product_ahead (close_product_ahead),
    .limit         (close_limit),
    .shift         (close_shift)
  );

  sauger_fma_shift_left #(
    .WIDTH       (50),
    .COUNT_WIDTH (6)
  ) u_close_product_shift (
    .value   (close_product),
    .count   (close_shift),
    .shifted (close_product_shifted)
  );

  sauger_fma_shift_left #(
    .WIDTH       (50),
    .COUNT_WIDTH (6)
  ) u_close_addend_shift (
    .value   (close_addend),
    .count   (close_shift),
    .shifted (close_addend_shifted)
  );

  // Path select, one-hot
  logic use_close;
  logic use_reverse;
  logic use_subtract;
  logic use_add;

  assign use_close    = close;
  assign use_reverse  = !close & reversible & product_larger;
  assign use_subtract = !close & subtract & !(reversible & product_larger);
  assign use_add      = !subtract;

  // The close path's order is folded into the select, so that its operands need no swap stage.
  logic use_close_product;
  logic use_close_addend;

  assign use_close_product = use_close & close_product_larger;
  assign use_close_addend  = use_close & !close_product_larger;

  assign sum_a = ({50{use_close_product}} & close_product_shifted)
               | ({50{use_close_addend}} & close_addend_shifted)
               | ({50{use_reverse}} & far_shifted)
               | ({50{use_subtract | use_add}} & far_fixed);
  assign sum_b = ({50{use_close_product}} & ~close_addend_shifted)
               | ({50{use_close_addend}} & ~close_product_shifted)
               | ({50{use_reverse}} & ~far_fixed)
               | ({50{use_subtract}} & ~far_shifted)
               | ({50{use_add}} & far_shifted);
  // E5 subtracts the shift from the frame, where the count is not on the critical path.
  assign carry_in     = use_close | use_reverse | (use_subtract & !far_sticky);
  assign sticky       = !use_close & far_sticky;
  assign window_frame = use_close ? close_frame : frame;
  assign window_shift = use_close ? close_shift : 6'(use_subtract & shift_window);

  // Special results
  logic infinity_difference;
  logic finite_sign;
  logic zero_sign;

  assign infinity_difference = product_inf & addend_inf & subtract;
  assign result_nan          = product_nan | addend_nan | product_invalid | infinity_difference;
  assign result_invalid      = product_snan | addend_snan | product_invalid | infinity_difference;
  assign result_inf          = product_inf | addend_inf;
  assign result_zero         = (product_zero & addend_zero)
                             | (close & close_equal)
                             | (!close & reversible & reverse_equal);

  // A multiply keeps the sign of its zero product in every rounding mode.
  assign zero_sign = (multiply_only || !subtract) ? product_sign : (rounding_mode == RDN);

  always_comb begin
    if (!subtract) begin
      finite_sign = product_sign;
    end else if (close) begin
      finite_sign = close_product_larger ? product_sign : addend_sign;
    end else if (reversible) begin
      finite_sign = product_larger ? product_sign : addend_sign;
    end else begin
      finite_sign = product_ahead ? product_sign : addend_sign;
    end
  end

  always_comb begin
    if (result_inf) begin
      result_sign = product_inf ? product_sign : addend_sign;
    end else if (result_zero) begin
      result_sign = zero_sign;
    end else begin
      result_sign = finite_sign;
    end
  end

endmodule
