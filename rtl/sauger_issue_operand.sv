// Source decode and protocol checks of one operand
module sauger_issue_operand #(
  parameter int BYPASS_DEPTH = 1,
  parameter bit LATE_CAPABLE = 1'b0
) (
  input  logic       accepted,
  input  logic       scalar,
  input  logic       used,
  input  logic [3:0] source,
  input  logic [3:0] bus_scalar_stage1,
  input  logic [3:0] bus_scalar_stage2,
  input  logic [7:0] ldb_lanes,
  output logic       select_rf,
  output logic       select_ldb,
  output logic [3:0] select_bus1,
  output logic [3:0] select_bus2,
  output logic       late,
  output logic [7:0] lane_enable,
  output logic       scalar_forward_error,
  output logic       lane_error
);

  logic consume;
  logic late_request;
  logic load;
  logic [3:0] used_bus1;
  logic [3:0] used_bus2;

  // Source selects
  // The selects decode the source alone. Without an accepted issue the lane gates hold the operand
  // register, so its mux may follow the source field, and the issue valid stays off the latest
  // path of the spine, where it had added a level to every one of the 256 selects of an operand.
  // The operation's operand use is left out for the same reason.
  assign select_rf = source == 4'd0;
  assign select_ldb = source == 4'd1;

  for (genvar bus = 0; bus < 4; bus++) begin : g_bus
    assign select_bus1[bus] = source == 4'(4 + bus);
    if (BYPASS_DEPTH == 2) begin : g_stage2
      assign select_bus2[bus] = source == 4'(8 + bus);
    end else begin : g_no_stage2
      assign select_bus2[bus] = 1'b0;
    end
  end

  assign consume = accepted & used;

  if (LATE_CAPABLE) begin : g_late
    assign late_request = source == 4'd2;
  end else begin : g_no_late
    assign late_request = 1'b0;
  end

  assign late = consume & late_request;

  // Lane enables of the operand register
  assign load = consume & ~late;
  assign lane_enable[0] = load;
  assign lane_enable[7:1] = {7{load & ~scalar}};

  // Checks
  assign used_bus1 = select_bus1 & {4{consume}};
  assign used_bus2 = select_bus2 & {4{consume}};
  assign scalar_forward_error = ~scalar & (|(used_bus1 & bus_scalar_stage1) | |(used_bus2 & bus_scalar_stage2));
  assign lane_error = select_ldb & consume & (scalar ? ~ldb_lanes[0] : ~&ldb_lanes);

endmodule
