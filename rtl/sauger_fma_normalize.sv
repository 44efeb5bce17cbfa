// E3 normalizing shift. The product from E2 and operand a of a short add have their own
// leading-zero counts, so the select of the source does not wait for either count.
// Two figures for E4 come from the unshifted significand, since the shift cancels out of both:
// the exponent of its lowest set bit (plus 47), and the integer part of its value in units of the
// smallest subnormal, which E4 needs only for products below the smallest normal.
module sauger_fma_normalize (
  input  logic        select_operand,
  input  logic [47:0] product,
  input  logic [9:0]  product_exponent,
  input  logic        product_zero,
  input  logic [23:0] operand,
  input  logic [7:0]  operand_exponent,
  input  logic        operand_zero,
  output logic [47:0] normalized,
  output logic [9:0]  normalized_exponent,
  output logic [9:0]  lowest_weight,
  output logic [23:0] addend_scale
);

  // Sets the exponent of a zero product far below any addend, so that the addend wins alignment.
  localparam logic [9:0] ZERO_EXPONENT = 10'h300;

  logic [5:0]  product_zeros;
  logic [4:0]  operand_zeros;
  logic [9:0]  product_shifted_exponent;
  logic [9:0]  operand_shifted_exponent;
  logic [5:0]  shift;
  logic [47:0] significand;

  sauger_lzc #(
    .WIDTH (48)
  ) u_product_lzc (
    .value (product),
    .count (product_zeros)
  );

  sauger_lzc #(
    .WIDTH (24)
  ) u_operand_lzc (
    .value (operand),
    .count (operand_zeros)
  );

  assign product_shifted_exponent = product_exponent - 10'(product_zeros);
  assign operand_shifted_exponent = {2'b00, operand_exponent} - 10'(operand_zeros);
  assign shift                    = select_operand ? {1'b0, operand_zeros} : product_zeros;
  assign significand              = select_operand ? {operand, 24'h0} : product;

  sauger_fma_shift_left #(
    .WIDTH       (48),
    .COUNT_WIDTH (6)
  ) u_shift (
    .value   (significand),
    .count   (shift),
    .shifted (normalized)
  );

  // Figures for E4, again per source. A short-add operand needs its scale only when subnormal,
  // where the scale is its significand.
  logic [47:0] reversed_product;
  logic [23:0] reversed_operand;
  logic [5:0]  product_trailing;
  logic [4:0]  operand_trailing;
  logic [9:0]  product_scale_shift;
  logic [70:0] product_scaled;

  always_comb begin
    for (int bit_index = 0; bit_index < 48; bit_index++) begin
      reversed_product[bit_index] = product[47-bit_index];
    end
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      reversed_operand[bit_index] = operand[23-bit_index];
    end
  end

  sauger_lzc #(
    .WIDTH (48)
  ) u_product_trailing (
    .value (reversed_product),
    .count (product_trailing)
  );

  sauger_lzc #(
    .WIDTH (24)
  ) u_operand_trailing (
    .value (reversed_operand),
    .count (operand_trailing)
  );

  assign product_scale_shift = 10'd48 - product_exponent;
  assign product_scaled      = (product_scale_shift[9:7] != 3'b000) ? 71'h0
                             : {product, 23'h0} >> product_scale_shift[6:0];

  always_comb begin
    if (select_operand) begin
      lowest_weight = {2'b00, operand_exponent} + 10'd24 + 10'(operand_trailing);
      addend_scale  = operand;
    end else begin
      lowest_weight = product_exponent + 10'(product_trailing);
      addend_scale  = product_scaled[23:0];
    end
  end

  always_comb begin
    if (select_operand) begin
      normalized_exponent = operand_zero ? ZERO_EXPONENT : operand_shifted_exponent;
    end else begin
      normalized_exponent = product_zero ? ZERO_EXPONENT : product_shifted_exponent;
    end
  end

endmodule
