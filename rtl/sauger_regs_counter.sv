// 32-bit activity counter behind its own clock gate, wrapping to zero
module sauger_regs_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic        count,
  input  logic [3:0]  step,
  output logic [31:0] value
);

  logic counter_clk;

  sauger_clock_gate u_gate (
    .clk         (clk),
    .enable      (count || clear || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!rst_n || clear) begin
      value <= 32'd0;
    end else if (count) begin
      value <= value + 32'(step);
    end
  end

endmodule
