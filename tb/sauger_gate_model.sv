// Gate-enable checker of sauger_fpu_tb: predicts the enable of every stage clock gate in the
// tiles, the issue-control gates and the buffer's request gate from the ports alone, and compares
// them with what the probes saw at each core_clk edge. The POLICY register is followed on the AHB
// pins, and its core copy is taken as uncertain for the few cycles that its synchronizer allows.
module sauger_gate_model (
  input logic                 core_clk,
  input logic                 hclk,
  input logic                 hresetn,
  input logic                 ld_ready,
  input logic [3:0]           iss_valid,
  input logic [3:0][2:0]      iss_op,
  input logic [3:0]           iss_scalar,
  input logic [1:0][3:0]      iss_src_c,
  input logic                 iss_ldb_valid,
  input logic                 ahb_hsel,
  input logic [11:0]          ahb_haddr,
  input logic [1:0]           ahb_htrans,
  input logic                 ahb_hwrite,
  input logic [31:0]          ahb_hwdata,
  input logic                 ahb_hready,
  input logic                 test_run,
  input logic                 run_end
);

  import sauger_gate_registry::*;

  localparam logic [3:0] SRC_LATE = 4'd2;
  localparam int DEPTH = 6;
  localparam int POLICY_WINDOW = 4;

  // POLICY GATE_EN bits as the register holds them, followed on the bus
  logic [3:0] gate_register = 4'hF;
  logic       write_pending = 1'b0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      gate_register <= 4'hF;
      write_pending <= 1'b0;
    end else if (ahb_hready) begin
      if (write_pending) begin
        gate_register <= ahb_hwdata[3:0];
      end
      write_pending <= ahb_hsel && ahb_htrans[1] && ahb_hwrite && ahb_haddr[11:2] == 10'd0;
    end
  end

  // Accepted operations of the last cycles, by age (1 is the previous cycle)
  typedef struct packed {
    logic valid;
    logic scalar;
    logic long_path;
    logic addend;
  } accepted_t;

  accepted_t  accepted [4][DEPTH + 1];
  logic [3:0] policy_seen [POLICY_WINDOW];
  logic       reset_seen [POLICY_WINDOW];
  int         edges = 0;
  bit         running = 1'b0;
  int         running_edges = 0;
  int         checked_cycles = 0;

  // Expected enables of the edge just taken; a gate of the policy may also show 1 while off
  logic [NAMED_GATES-1:0] expected;
  logic [NAMED_GATES-1:0] policy_gate;
  logic [3:0]             policy_on;
  logic [3:0]             policy_off;

  function automatic logic active(accepted_t operation, int lane);
    return operation.valid && (!operation.scalar || lane == 0);
  endfunction

  function automatic logic uses_c(logic [2:0] op);
    return op != 3'd4 && op != 3'd5;
  endfunction

  function automatic logic is_add(logic [2:0] op);
    return op == 3'd6 || op == 3'd7;
  endfunction

  task automatic predict();
    logic [3:0] accepted_now;
    int tile;
    int lane;
    int index;
    accepted_now = iss_valid & {4{ld_ready}};
    expected = '0;
    policy_gate = '0;

    // Policy copy: one of the values the register held in the window, or the default in reset
    for (int pipe = 0; pipe < 4; pipe++) begin
      policy_on[pipe] = 1'b0;
      policy_off[pipe] = 1'b0;
      for (int age = 0; age < POLICY_WINDOW; age++) begin
        if (reset_seen[age] || policy_seen[age][pipe]) begin
          policy_on[pipe] = 1'b1;
        end
        if (!reset_seen[age] && !policy_seen[age][pipe]) begin
          policy_off[pipe] = 1'b1;
        end
      end
    end

    for (tile = 0; tile < 8; tile++) begin
      for (int side = 0; side < 2; side++) begin
        int fma;
        int add;
        fma = tile / 4;
        add = 2 + tile / 4;
        lane = 2 * (tile % 4) + side;

        // FMA lane: E1 and E2 for latency 5 only, a short add enters E3 in its first cycle
        expected[tile_gate(tile, side, E1)] = active(accepted[fma][1], lane)
                                              && accepted[fma][1].long_path;
        expected[tile_gate(tile, side, E2)] = active(accepted[fma][2], lane)
                                              && accepted[fma][2].long_path;
        expected[tile_gate(tile, side, E3)] = (active(accepted[fma][3], lane)
                                               && accepted[fma][3].long_path)
                                              || (active(accepted[fma][1], lane)
                                                  && !accepted[fma][1].long_path);
        expected[tile_gate(tile, side, E4)] = (active(accepted[fma][4], lane)
                                               && accepted[fma][4].long_path)
                                              || (active(accepted[fma][2], lane)
                                                  && !accepted[fma][2].long_path);
        expected[tile_gate(tile, side, FMA_RESULT)] = (active(accepted[fma][5], lane)
                                                       && accepted[fma][5].long_path)
                                                      || (active(accepted[fma][3], lane)
                                                          && !accepted[fma][3].long_path)
                                                      || !ld_ready;
        expected[tile_gate(tile, side, ADDEND1)] = active(accepted[fma][1], lane)
                                                   && accepted[fma][1].long_path
                                                   && accepted[fma][1].addend;
        expected[tile_gate(tile, side, ADDEND2)] = active(accepted[fma][2], lane)
                                                   && accepted[fma][2].long_path
                                                   && accepted[fma][2].addend;
        for (int stage = E1; stage <= ADDEND2; stage++) begin
          if (stage != FMA_RESULT) begin
            policy_gate[tile_gate(tile, side, stage)] = 1'b1;
          end
        end

        // Add lane
        expected[tile_gate(tile, side, A2)] = active(accepted[add][1], lane);
        expected[tile_gate(tile, side, A3)] = active(accepted[add][2], lane);
        expected[tile_gate(tile, side, ADD_RESULT)] = active(accepted[add][3], lane) || !ld_ready;
        policy_gate[tile_gate(tile, side, A2)] = 1'b1;
        policy_gate[tile_gate(tile, side, A3)] = 1'b1;
      end
    end

    // Issue-control registers load on an accepted issue and in reset
    for (int pipe = 0; pipe < 4; pipe++) begin
      expected[ISSUE_GATE + pipe] = accepted_now[pipe] || !ld_ready;
    end

    // The buffer registers the entry of an accepted read request
    expected[REQUEST_GATE] = iss_ldb_valid && ld_ready;
  endtask

  // Pipe of a tile gate, for its policy bit
  function automatic int gate_pipe(int index);
    int tile;
    int stage;
    tile = index / TILE_GATES;
    stage = index % 10;
    return (stage >= A2 ? 2 : 0) + tile / 4;
  endfunction

  task automatic advance();
    logic [3:0] accepted_now;
    accepted_t operation;
    accepted_now = iss_valid & {4{ld_ready}};

    // The internal reset clears every pipe valid at the end of a cycle with ld_ready low
    if (!ld_ready) begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        for (int age = 1; age <= DEPTH; age++) begin
          accepted[pipe][age] = '0;
        end
      end
    end
    // Shifted first, so the producer two cycles back is at age 3
    for (int pipe = 0; pipe < 4; pipe++) begin
      for (int age = DEPTH; age > 1; age--) begin
        accepted[pipe][age] = accepted[pipe][age - 1];
      end
      operation = '0;
      operation.valid = accepted_now[pipe];
      operation.scalar = iss_scalar[pipe];
      if (pipe < 2) begin
        operation.long_path = !is_add(iss_op[pipe])
                              || (accepted[pipe][3].valid && accepted[pipe][3].long_path);
        operation.addend = uses_c(iss_op[pipe]) && iss_src_c[pipe] != SRC_LATE;
      end else begin
        operation.long_path = 1'b0;
      end
      accepted[pipe][1] = operation;
    end

    for (int age = POLICY_WINDOW - 1; age > 0; age--) begin
      policy_seen[age] = policy_seen[age - 1];
      reset_seen[age] = reset_seen[age - 1];
    end
    policy_seen[0] = gate_register;
    reset_seen[0] = !ld_ready;
  endtask

  // The reset has acted once the synchronizer has run three edges with ld_ready low; before
  // that the pipes hold whatever the simulator started them with.
  always @(posedge core_clk) begin
    edges++;
    if (!running && edges > 3 && !ld_ready) begin
      running = 1'b1;
      for (int pipe = 0; pipe < 4; pipe++) begin
        for (int age = 0; age <= DEPTH; age++) begin
          accepted[pipe][age] = '0;
        end
      end
      for (int age = 0; age < POLICY_WINDOW; age++) begin
        policy_seen[age] = 4'hF;
        reset_seen[age] = 1'b1;
      end
    end
    if (running) begin
      predict();
      advance();
      running_edges++;
    end
  end

  bit stopped = 1'b0;

  task automatic mismatch(string message);
    if (!stopped) begin
      $display("BENCH FAIL gate checker: %s (%0t)", message, $realtime);
    end
    stopped = 1'b1;
    $finish;
  endtask

  function automatic string allowed_text(int index);
    int pipe;
    if (!policy_gate[index] || expected[index]) begin
      return expected[index] ? "1" : "0";
    end
    pipe = gate_pipe(index);
    if (policy_on[pipe] && policy_off[pipe]) begin
      return "either while the policy copy settles";
    end
    return policy_off[pipe] ? "1 (gating off)" : "0";
  endfunction

  // Compare after the probes have sampled the same edge
  always @(negedge core_clk) begin
    logic allowed;
    int pipe;
    if (running_edges > DEPTH + 1 && !stopped) begin
      for (int index = 0; index < NAMED_GATES && !stopped; index++) begin
        if (!attached[index]) begin
          mismatch($sformatf("no probe on %s", named_path(index)));
        end
        allowed = enable_sampled[index] === expected[index];
        if (policy_gate[index] && !expected[index]) begin
          pipe = gate_pipe(index);
          allowed = (enable_sampled[index] === 1'b0 && policy_on[pipe])
                    || (enable_sampled[index] === 1'b1 && policy_off[pipe]);
        end
        if (!allowed) begin
          mismatch($sformatf("%s enable %b, the specification gives %s", named_path(index),
                             enable_sampled[index], allowed_text(index)));
        end
      end
      checked_cycles++;
    end
  end

  // End of run: the checker must have run, and with test_mode every gate must have opened
  always @(posedge run_end) begin
    int gates_in_test;
    gates_in_test = 0;
    if (checked_cycles == 0) begin
      $display("BENCH FAIL gate checker: no cycle checked");
    end
    for (int index = 0; index < gate_count; index++) begin
      if (test_misses[index] != 0) begin
        $display("BENCH FAIL gate checker: %s stayed closed in %0d of %0d test_mode edges",
                 gate_names[index], test_misses[index], test_edges[index]);
      end
      if (test_edges[index] != 0) begin
        gates_in_test++;
      end
    end
    if (test_run && gates_in_test != gate_count) begin
      $display("BENCH FAIL gate checker: %0d of %0d gates saw test_mode", gates_in_test,
               gate_count);
    end
    $display("gate checker: %0d cycles, %0d gates probed, %0d in test_mode", checked_cycles,
             gate_count, gates_in_test);
  end

endmodule
