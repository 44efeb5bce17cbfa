// Left shifter that applies the most significant count bit first, so that it can start while a
// leading-zero count is still settling its low bits
module sauger_fma_shift_left #(
  parameter int WIDTH       = 48,
  parameter int COUNT_WIDTH = 6
) (
  input  logic [WIDTH-1:0]       value,
  input  logic [COUNT_WIDTH-1:0] count,
  output logic [WIDTH-1:0]       shifted
);

  logic [WIDTH-1:0] stage [COUNT_WIDTH+1];

  always_comb begin
    stage[COUNT_WIDTH] = value;
    for (int level = COUNT_WIDTH - 1; level >= 0; level--) begin
      stage[level] = count[level] ? stage[level+1] << (1 << level) : stage[level+1];
    end
  end

  assign shifted = stage[0];

endmodule
