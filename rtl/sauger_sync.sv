// Multi-stage synchronizer wrapper
module sauger_sync #(
  parameter int   STAGES      = 2,
  parameter logic RESET_VALUE = 1'b0,
  parameter bit   HAS_RESET   = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    if (HAS_RESET && !rst_n) begin
      stage <= {STAGES{RESET_VALUE}};
    end else begin
      stage <= {stage[STAGES-2:0], d};
    end
  end

  assign q = stage[STAGES-1];

endmodule
