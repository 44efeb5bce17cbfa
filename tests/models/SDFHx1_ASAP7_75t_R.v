// Behavioural model of the kit's scan flop SDFHx1_ASAP7_75t_R, written for the project's own simulations
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D;
  input      SE;
  input      SI;
  input      CLK;

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule
