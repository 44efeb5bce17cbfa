// Clock-gate probes for the gate-enable checker of sauger_fpu_tb (extra bench only)

package sauger_gate_registry;

  // Gates whose enables the checker predicts: 20 in each tile, then the issue-control gates and
  // the buffer's request gate. Every other gate gets a number after these, for the test_mode run.
  localparam int TILE_GATES = 20;
  localparam int ISSUE_GATE = 8 * TILE_GATES;
  localparam int REQUEST_GATE = ISSUE_GATE + 4;
  localparam int NAMED_GATES = REQUEST_GATE + 1;
  localparam int MAX_GATES = 1024;

  localparam int E1 = 0;
  localparam int E2 = 1;
  localparam int E3 = 2;
  localparam int E4 = 3;
  localparam int FMA_RESULT = 4;
  localparam int ADDEND1 = 5;
  localparam int ADDEND2 = 6;
  localparam int A2 = 7;
  localparam int A3 = 8;
  localparam int ADD_RESULT = 9;

  string gate_names [MAX_GATES];
  bit    attached [MAX_GATES];
  logic  enable_sampled [MAX_GATES];
  logic  test_sampled [MAX_GATES];
  int    gate_count = NAMED_GATES;
  int    test_edges [MAX_GATES];
  int    test_misses [MAX_GATES];

  // Gate number within a tile: side 0 is the even lane, 1 the odd lane
  function automatic int tile_gate(int tile, int side, int stage);
    return tile * TILE_GATES + side * 10 + stage;
  endfunction

  function automatic string stage_path(int stage);
    case (stage)
      E1: return "u_gate_e1";
      E2: return "u_gate_e2";
      E3: return "u_gate_e3";
      E4: return "u_gate_e4";
      FMA_RESULT: return "u_gate_result";
      ADDEND1: return "u_gate_addend1";
      ADDEND2: return "u_gate_addend2";
      A2: return "u_gate_a2";
      A3: return "u_gate_a3";
      default: return "u_gate_result";
    endcase
  endfunction

  // Path of a gate's cell below dut, as the RTL names it. A flattened netlist (the mutant builds)
  // keeps the same names as escaped identifiers, which print the same once cleaned.
  function automatic string named_path(int index);
    int    tile;
    int    side;
    int    stage;
    string lane_name;
    string block_name;
    if (index < ISSUE_GATE) begin
      tile = index / TILE_GATES;
      side = (index % TILE_GATES) / 10;
      stage = index % 10;
      if (stage < A2) begin
        lane_name = (side == 0) ? string'("u_fma_even") : string'("u_fma_odd");
      end else begin
        lane_name = (side == 0) ? string'("u_add_even") : string'("u_add_odd");
      end
      return $sformatf("u_tile_%0d.%s.%s.u_icg", tile, lane_name, stage_path(stage));
    end
    if (index < REQUEST_GATE) begin
      block_name = (index - ISSUE_GATE < 2) ? string'("g_fma_control") : string'("g_add_control");
      return $sformatf("u_issue.%s[%0d].u_control_gate.u_icg", block_name,
                       (index - ISSUE_GATE) % 2);
    end
    return "u_ldb.u_request_gate.u_icg";
  endfunction

  function automatic string clean(string path);
    string result = "";
    for (int position = 0; position < path.len(); position++) begin
      if (path[position] != "\\" && path[position] != " ") begin
        result = {result, path.substr(position, position)};
      end
    end
    return result;
  endfunction

  // A probe gives its own path (with the probe's instance name last) and gets its gate number
  function automatic int attach(string probe_path);
    string path;
    string below_dut;
    int start;
    path = clean(probe_path);
    path = path.substr(0, path.len() - 1 - 13);
    below_dut = path;
    start = -1;
    for (int position = 0; position + 4 <= path.len(); position++) begin
      if (path.substr(position, position + 3) == "dut.") begin
        start = position + 4;
        break;
      end
    end
    if (start >= 0) begin
      below_dut = path.substr(start, path.len() - 1);
    end
    for (int index = 0; index < NAMED_GATES; index++) begin
      if (below_dut == named_path(index)) begin
        attached[index] = 1'b1;
        gate_names[index] = below_dut;
        return index;
      end
    end
    if (gate_count >= MAX_GATES) begin
      return -1;
    end
    gate_names[gate_count] = below_dut;
    attached[gate_count] = 1'b1;
    gate_count++;
    return gate_count - 1;
  endfunction

endpackage

module sauger_gate_probe (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  int   index;
  logic opened;

  initial begin
    index = sauger_gate_registry::attach($sformatf("%m"));
    opened = 1'b0;
  end

  // Enable and test enable as the gate's latch holds them at the rising edge
  always @(posedge clk) begin
    if (index >= 0) begin
      sauger_gate_registry::enable_sampled[index] = enable;
      sauger_gate_registry::test_sampled[index] = test_enable;
    end
  end

  always @(posedge gated_clk) begin
    opened = 1'b1;
  end

  // With the test enable high, every rising clock edge must pass the gate
  always @(negedge clk) begin
    if (index >= 0 && sauger_gate_registry::test_sampled[index] === 1'b1) begin
      sauger_gate_registry::test_edges[index]++;
      if (!opened) begin
        sauger_gate_registry::test_misses[index]++;
      end
    end
    opened = 1'b0;
  end

endmodule

// The wrapper sauger_clock_gate is flattened away in the mutant builds, and the cell inside it
// is what remains in every build, so the probe is bound to the cell.
bind ICGx1_ASAP7_75t_R sauger_gate_probe u_gate_probe (
  .clk         (CLK),
  .enable      (ENA),
  .test_enable (SE),
  .gated_clk   (GCLK)
);
