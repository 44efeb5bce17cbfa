// Simulation model of the synchronizer wrapper with release uncertainty, built in place of
// rtl/sauger_sync.sv. At random, the first stage takes a rising input one cycle late, as a
// stage that went metastable on the edge and settled low would.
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
  logic              held;

  always_ff @(posedge clk) begin
    if (HAS_RESET && !rst_n) begin
      stage <= {STAGES{RESET_VALUE}};
      held <= 1'b0;
    end else if (d && !stage[0] && !held && $urandom_range(1) == 1) begin
      stage <= {stage[STAGES-2:0], 1'b0};
      held <= 1'b1;
    end else begin
      stage <= {stage[STAGES-2:0], d};
      held <= 1'b0;
    end
  end

  assign q = stage[STAGES-1];

endmodule
