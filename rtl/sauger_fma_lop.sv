// Leading-one prediction for the close path, where the product and the addend differ in exponent
// by -1, 0 or 1. The indicator is the one compared in "Leading Zero Anticipation and Detection:
// A Comparison of Methods", whose first one lies at the leading one of |a - b| or one place above
// it. It is formed for all three alignments at once, so the exponent compare only selects among
// them, and a one in limit caps the count where the exponent would pass the minimum.
module sauger_fma_lop (
  input  logic [47:0] product,
  input  logic [23:0] addend,
  input  logic        addend_ahead,
  input  logic        product_ahead,
  input  logic [49:0] limit,
  output logic [5:0]  shift
);

  function automatic logic [49:0] indicator(input logic [49:0] operand_a, input logic [49:0] operand_b);
    logic [50:0] equal;
    logic [50:0] greater;
    logic [50:0] smaller;
    logic [49:0] marks;
    // Terms of a + ~b, with a propagate above the top bit and nothing below bit 0
    equal   = {1'b1, ~(operand_a ^ operand_b)};
    greater = {operand_a & ~operand_b, 1'b0};
    smaller = {~operand_a & operand_b, 1'b0};
    for (int bit_index = 0; bit_index < 50; bit_index++) begin
      marks[bit_index] = equal[bit_index+1]
          ? ((greater[bit_index+1] & !smaller[bit_index]) | (smaller[bit_index+1] & !greater[bit_index]))
          : ((smaller[bit_index+1] & !smaller[bit_index]) | (greater[bit_index+1] & !greater[bit_index]));
    end
    return marks;
  endfunction

  logic [49:0] level;
  logic [49:0] addend_behind;
  logic [49:0] product_behind;
  logic [49:0] selected;

  assign level          = indicator({1'b0, product, 1'b0}, {1'b0, addend, 25'h0});
  assign addend_behind  = indicator({1'b0, product, 1'b0}, {2'b00, addend, 24'h0});
  assign product_behind = indicator({2'b00, product}, {1'b0, addend, 25'h0});

  always_comb begin
    if (addend_ahead) begin
      selected = product_behind;
    end else if (product_ahead) begin
      selected = addend_behind;
    end else begin
      selected = level;
    end
  end

  sauger_lzc #(
    .WIDTH (50)
  ) u_lzc (
    .value (selected | limit),
    .count (shift)
  );

endmodule
