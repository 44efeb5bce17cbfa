// Unit testbench of the FMA lane, driven from the floating-point vectors of tests/cases
module fma_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_VECTORS = 1 << 18;
  localparam int SLOTS       = 16;

  localparam logic [31:0] ONE           = 32'h3F800000;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h80000000;

  logic        clk;
  logic        rst_n;
  logic        gate_en;
  logic        iso_en;
  logic        in_valid;
  logic [2:0]  in_op;
  logic [1:0]  in_rm;
  logic        in_long;
  logic        in_late;
  logic [31:0] in_a;
  logic [31:0] in_b;
  logic [31:0] in_c;
  logic [31:0] res_data;
  logic [4:0]  res_flags;

  sauger_fma_lane dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .gate_en   (gate_en),
    .iso_en    (iso_en),
    .in_valid  (in_valid),
    .in_op     (in_op),
    .in_rm     (in_rm),
    .in_long   (in_long),
    .in_late   (in_late),
    .in_a      (in_a),
    .in_b      (in_b),
    .in_c      (in_c),
    .res_data  (res_data),
    .res_flags (res_flags)
  );

  initial clk = 1'b0;
  always #0.5555 clk = !clk;

  // Vectors
  logic [143:0] vectors [MAX_VECTORS];
  int           vector_count;

  // Unused entries keep an operation code above 7, which marks the end of a file.
  function automatic int load(string path, int offset);
    int count;
    for (int index = offset; index < MAX_VECTORS; index++) begin
      vectors[index] = '1;
    end
    $readmemh(path, vectors, offset);
    count = 0;
    while (offset + count < MAX_VECTORS && vectors[offset+count][143:140] <= 4'd7) begin
      count++;
    end
    $display("loaded %0d vectors from %s", count, path);
    return count;
  endfunction

  // Deterministic stimulus
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Expected results, by the cycle in which they become visible
  logic        expect_valid [SLOTS];
  logic [31:0] expect_data  [SLOTS];
  logic [4:0]  expect_flags [SLOTS];
  int          expect_index [SLOTS];
  string       expect_kind  [SLOTS];

  int passed;
  int failed;
  int hold_checks;
  int late_pairs;
  int short_adds;
  int long_adds;
  int multiplies;
  int idle_cycles;
  logic [31:0] signature;

  task automatic schedule(int visible_cycle, logic [31:0] data, logic [4:0] flags, int index,
                          string kind);
    int slot;
    slot = visible_cycle % SLOTS;
    if (expect_valid[slot]) begin
      $display("FAIL testbench scheduled two results for cycle %0d", visible_cycle);
      failed++;
    end
    expect_valid[slot] = 1'b1;
    expect_data[slot]  = data;
    expect_flags[slot] = flags;
    expect_index[slot] = index;
    expect_kind[slot]  = kind;
  endtask

  task automatic drive_idle();
    in_valid = 1'b0;
    in_op    = 3'(next_random());
    in_rm    = 2'(next_random());
    in_long  = next_random() & 1;
    in_late  = next_random() & 1;
    in_a     = next_random();
    in_b     = next_random();
    in_c     = next_random();
  endtask

  task automatic drive(logic [2:0] op, logic [1:0] rm, logic long_path, logic late,
                       logic [31:0] a, logic [31:0] b, logic [31:0] c);
    in_valid = 1'b1;
    in_op    = op;
    in_rm    = rm;
    in_long  = long_path;
    in_late  = late;
    in_a     = a;
    in_b     = b;
    in_c     = c;
  endtask

  // Planned slots of the late-forward sequences
  typedef enum int {PLAN_NONE, PLAN_IDLE, PLAN_CONSUMER} plan_kind_t;

  plan_kind_t  plan_kind   [SLOTS];
  int          plan_vector [SLOTS];
  string       plan_label  [SLOTS];

  task automatic plan(int at_cycle, plan_kind_t kind, int index, string label);
    plan_kind[at_cycle % SLOTS]   = kind;
    plan_vector[at_cycle % SLOTS] = index;
    plan_label[at_cycle % SLOTS]  = label;
  endtask

  function automatic logic plan_pending();
    for (int index = 0; index < SLOTS; index++) begin
      if (plan_kind[index] != PLAN_NONE) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic is_nan(logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != 23'h0;
  endfunction

  int          dropped;
  int          latency_history [4];
  logic [31:0] last_data;
  logic [4:0]  last_flags;

  // Reset in mid-traffic: every operation in flight is dropped, and the result register must read
  // zero from the first cycle after the reset until the next completion.
  task automatic reset_lane(int cycles);
    rst_n = 1'b0;
    drive_idle();
    for (int index = 0; index < SLOTS; index++) begin
      if (expect_valid[index]) dropped++;
      expect_valid[index] = 1'b0;
      plan_kind[index]    = PLAN_NONE;
    end
    for (int index = 0; index < 4; index++) begin
      latency_history[index] = 0;
    end
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    if (res_data !== 32'h0 || res_flags !== 5'h0) begin
      $display("FAIL result register reads %h %h after a reset", res_data, res_flags);
      failed++;
    end
    last_data  = 32'h0;
    last_flags = 5'h0;
  endtask

  int          cycle;
  int          next_vector;
  int          scenario;
  int          late_short;
  int          late_held;

  initial begin
    string path;
    int    count;
    int    cycles_limit;
    int    slot;
    int    latency;
    logic [143:0] vector;
    logic [2:0]   op;
    logic [1:0]   rm;
    logic [31:0]  a;
    logic [31:0]  b;
    logic [31:0]  c;
    logic         add_long;

    gate_en = 1'b1;
    iso_en  = 1'b1;
    if ($test$plusargs("gating_off")) gate_en = 1'b0;
    if ($test$plusargs("isolation_off")) iso_en = 1'b0;
    random_state = 32'h5A17C0DE;
    if ($value$plusargs("seed=%d", count)) random_state = count | 1;

    vector_count = 0;
    if ($value$plusargs("directed=%s", path)) vector_count += load(path, vector_count);
    if ($value$plusargs("random=%s", path)) vector_count += load(path, vector_count);
    if ($value$plusargs("extra=%s", path)) vector_count += load(path, vector_count);
    if (vector_count == 0) begin
      $display("FAIL no vectors loaded");
      $display("0 passed, 1 failed");
      $finish;
    end

    for (int index = 0; index < SLOTS; index++) begin
      expect_valid[index] = 1'b0;
      plan_kind[index]    = PLAN_NONE;
    end
    for (int index = 0; index < 4; index++) begin
      latency_history[index] = 0;
    end
    passed          = 0;
    failed          = 0;
    hold_checks     = 0;
    late_pairs      = 0;
    short_adds      = 0;
    long_adds       = 0;
    multiplies      = 0;
    idle_cycles     = 0;
    signature       = '0;
    late_short      = 0;
    late_held       = 0;
    dropped         = 0;
    next_vector     = 0;

    // Reset
    rst_n = 1'b0;
    drive_idle();
    repeat (4) @(negedge clk);
    if (res_data !== 32'h0 || res_flags !== 5'h0) begin
      $display("FAIL result register not cleared by reset: %h %h", res_data, res_flags);
      failed++;
    end
    rst_n      = 1'b1;
    last_data  = res_data;
    last_flags = res_flags;

    cycle        = 0;
    cycles_limit = 2 * vector_count + 64;
    while (cycle < cycles_limit && (next_vector < vector_count || plan_pending()
           || expect_pending())) begin

      // Fill E1 to E4 with multiplies, then reset
      if (cycle == vector_count / 2) begin
        for (int index = 0; index < 4; index++) begin
          drive(3'd4, 2'd0, 1'b0, 1'b0, ONE, ONE, 32'h0);
          @(negedge clk);
        end
        reset_lane(2);
      end

      // Check what the last edge left in the result register
      slot = cycle % SLOTS;
      if (expect_valid[slot]) begin
        if (res_data === expect_data[slot] && res_flags === expect_flags[slot]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 20) begin
            vector = vectors[expect_index[slot]];
            $display("FAIL cycle %0d %s vector %0d op %0d rm %0d a %h b %h c %h: got %h %h, expected %h %h",
                     cycle, expect_kind[slot], expect_index[slot], vector[143:140], vector[139:136],
                     vector[135:104], vector[103:72], vector[71:40], res_data, res_flags,
                     expect_data[slot], expect_flags[slot]);
          end
        end
        expect_valid[slot] = 1'b0;
      end else begin
        hold_checks++;
        if (res_data !== last_data || res_flags !== last_flags) begin
          failed++;
          if (failed <= 20) begin
            $display("FAIL cycle %0d result register changed without a completion: %h %h to %h %h",
                     cycle, last_data, last_flags, res_data, res_flags);
          end
        end
      end
      last_data  = res_data;
      last_flags = res_flags;
      signature  = {signature[30:0], signature[31]} ^ res_data ^ {27'h0, res_flags};

      // Operation for E1 of this cycle
      latency = 0;
      if (plan_kind[cycle % SLOTS] == PLAN_IDLE) begin
        plan_kind[cycle % SLOTS] = PLAN_NONE;
        drive_idle();
        idle_cycles++;
      end else if (plan_kind[cycle % SLOTS] == PLAN_CONSUMER) begin
        // The addend comes from the result register, so operand c carries a signaling NaN that
        // must not be seen.
        plan_kind[cycle % SLOTS] = PLAN_NONE;
        vector   = vectors[plan_vector[cycle % SLOTS]];
        op       = vector[142:140];
        add_long = latency_history[(cycle + 2) % 4] == 5;
        drive(op, vector[137:136], op >= 6 ? add_long : next_random() & 1, 1'b1, vector[135:104],
              vector[103:72], next_random() | 32'h7F800001);
        latency = (op >= 6 && !add_long) ? 3 : 5;
        schedule(cycle + latency, vector[39:8], vector[4:0], plan_vector[cycle % SLOTS],
                 plan_label[cycle % SLOTS]);
        if (op >= 6) short_adds++;
        else multiplies++;
      end else if (next_vector >= vector_count || plan_pending() || (next_random() % 10) == 0) begin
        drive_idle();
        idle_cycles++;
      end else begin
        vector   = vectors[next_vector];
        op       = vector[142:140];
        rm       = vector[137:136];
        a        = vector[135:104];
        b        = vector[103:72];
        c        = vector[71:40];
        add_long = latency_history[(cycle + 2) % 4] == 5;
        scenario = next_random() % 24;
        if (op >= 6 && add_long && (next_random() & 1)) begin
          // Let the add slip a cycle, so that it may take the short path
          drive_idle();
          idle_cycles++;
        end else if ((op <= 3 || (op >= 6 && scenario < 3)) && !is_nan(c) && scenario < 6) begin
          // A producer whose result is exactly this vector's addend, then the vector as a late
          // consumer: two cycles on (the legal spacing), three cycles on behind two idle cycles
          // (the register then holds the result without a fresh write), or for an add four
          // cycles on, when it takes the short path.
          if (op <= 3 && add_long && (next_random() & 1)) begin
            drive(3'd6, 2'd0, 1'b1, 1'b0, c, next_random(), NEGATIVE_ZERO);
            long_adds++;
          end else begin
            drive(3'd4, 2'(next_random()), next_random() & 1, next_random() & 1, c, ONE,
                  next_random());
            multiplies++;
          end
          schedule(cycle + 5, c, 5'h0, next_vector, "late producer");
          latency = 5;
          if (op >= 6) begin
            plan(cycle + 1, PLAN_IDLE, 0, "");
            plan(cycle + 2, PLAN_IDLE, 0, "");
            plan(cycle + 3, PLAN_IDLE, 0, "");
            plan(cycle + 4, PLAN_CONSUMER, next_vector, "late short add");
            late_short++;
          end else if (scenario < 3) begin
            plan(cycle + 2, PLAN_CONSUMER, next_vector, "late consumer");
            late_pairs++;
          end else begin
            plan(cycle + 1, PLAN_IDLE, 0, "");
            plan(cycle + 2, PLAN_IDLE, 0, "");
            plan(cycle + 3, PLAN_CONSUMER, next_vector, "late held");
            late_held++;
          end
          next_vector++;
        end else begin
          if (op >= 6) begin
            drive(op, rm, add_long, 1'b0, a, b, c);
            latency = add_long ? 5 : 3;
            if (add_long) long_adds++;
            else short_adds++;
          end else begin
            drive(op, rm, next_random() & 1, 1'b0, a, b, c);
            latency = 5;
            multiplies++;
          end
          schedule(cycle + latency, vector[39:8], vector[4:0], next_vector,
                   latency == 5 ? "long" : "short");
          next_vector++;
        end
      end
      latency_history[cycle % 4] = latency;

      @(negedge clk);
      cycle++;
    end

    // A reset of the idle lane clears the last result, here 1.0 * 1.0
    drive(3'd4, 2'd0, 1'b0, 1'b0, ONE, ONE, 32'h0);
    @(negedge clk);
    drive_idle();
    repeat (5) @(negedge clk);
    if (res_data === ONE && res_flags === 5'h0) begin
      passed++;
    end else begin
      $display("FAIL 1.0 * 1.0 before the final reset gives %h %h", res_data, res_flags);
      failed++;
    end
    reset_lane(3);
    $display("operations dropped by the mid-run reset: %0d", dropped);

    $display("operations: %0d multiply class, %0d long adds, %0d short adds, %0d idle cycles",
             multiplies, long_adds, short_adds, idle_cycles);
    $display("late addends: %0d two cycles after the producer, %0d from a held register, %0d in short adds",
             late_pairs, late_held, late_short);
    $display("hold checks: %0d", hold_checks);
    $display("gate_en %0d iso_en %0d signature %h", gate_en, iso_en, signature);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  function automatic logic expect_pending();
    for (int index = 0; index < SLOTS; index++) begin
      if (expect_valid[index]) return 1'b1;
    end
    return 1'b0;
  endfunction

endmodule
