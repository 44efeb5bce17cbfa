// Radix-4 Booth recoding of the multiplier and the partial-product rows of a 24 x 24 product.
// Rows 0 to 11 carry the sign-extension trick: each holds the inverted sign bit in place of its
// sign, and the last row adds the constant that corrects for it together with the negation bits.
// Row 12 is the top digit, which is never negative, and also takes top_row so that an add can
// pass operand a through the tree while the Booth rows are held at zero.
module sauger_fma_booth (
  input  logic [23:0]       multiplicand,
  input  logic [23:0]       multiplier,
  input  logic [23:0]       top_row,
  output logic [13:0][47:0] rows
);

  localparam int DIGITS = 12;

  function automatic logic [47:0] sign_correction();
    logic [47:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (48'd1 << (25 + 2 * digit));
    end
    return total;
  endfunction

  localparam logic [47:0] SIGN_CORRECTION = sign_correction();

  logic [25:0]       multiplier_extended;
  logic [DIGITS-1:0] select_one;
  logic [DIGITS-1:0] select_two;
  logic [DIGITS-1:0] negate;
  logic [24:0]       partial [DIGITS];
  logic [47:0]       negate_bits;

  assign multiplier_extended = {1'b0, multiplier, 1'b0};

  // Digit recoding
  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic high;
      logic middle;
      logic low;
      high   = multiplier_extended[2*digit+2];
      middle = multiplier_extended[2*digit+1];
      low    = multiplier_extended[2*digit];
      select_one[digit] = middle ^ low;
      select_two[digit] = (high & !middle & !low) | (!high & middle & low);
      negate[digit]     = high;
    end
  end

  // Partial products
  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      partial[digit][0] = (select_one[digit] & multiplicand[0]) ^ negate[digit];
      for (int bit_index = 1; bit_index < 24; bit_index++) begin
        partial[digit][bit_index] = ((select_one[digit] & multiplicand[bit_index])
            | (select_two[digit] & multiplicand[bit_index-1])) ^ negate[digit];
      end
      partial[digit][24] = (select_two[digit] & multiplicand[23]) ^ negate[digit];
    end
  end

  // Rows
  always_comb begin
    negate_bits = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      rows[digit] = 48'({!negate[digit], partial[digit]}) << (2 * digit);
      negate_bits[2*digit] = negate[digit];
    end
    rows[12] = {(multiplicand & {24{multiplier[23]}}) | top_row, 24'h0};
    rows[13] = SIGN_CORRECTION | negate_bits;
  end

endmodule
