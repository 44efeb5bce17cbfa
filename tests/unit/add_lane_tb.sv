// Unit testbench of sauger_add_lane against the reference model's vector files
module add_lane_tb;

  localparam int MAX_VECTORS = 65536;
  localparam int LATENCY = 3;

  logic        clk;
  logic        rst_n;
  logic        test_mode;
  logic        gate_en;
  logic        in_valid;
  logic        in_op;
  logic [1:0]  in_rm;
  logic [31:0] in_a;
  logic [31:0] in_b;
  logic [31:0] res_data;
  logic [4:0]  res_flags;

  sauger_add_lane dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gate_en   (gate_en),
    .in_valid  (in_valid),
    .in_op     (in_op),
    .in_rm     (in_rm),
    .in_a      (in_a),
    .in_b      (in_b),
    .res_data  (res_data),
    .res_flags (res_flags)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  // Vector line: op, rm, a, b, c, result, flags
  logic [143:0] vectors [MAX_VECTORS];

  // Expected bus value per cycle, LATENCY + 1 entries deep
  logic        expect_valid [LATENCY + 1];
  logic [36:0] expect_value [LATENCY + 1];
  int          expect_line [LATENCY + 1];
  logic [36:0] held_value;
  int          cycle;

  int passed;
  int failed;
  int vector_checks;
  int hold_checks;
  int reset_checks;
  int rm_count [4];
  int line_count;
  int add_count;

  // One cycle: check the bus, then drive the A1 inputs
  task automatic step(input logic valid, input logic op, input logic [1:0] rm, input logic [31:0] a,
                      input logic [31:0] b, input logic [36:0] expected, input int line, input logic reset);
    int slot;
    int due;

    slot = cycle % (LATENCY + 1);
    if (expect_valid[slot]) begin
      vector_checks++;
      if ({res_data, res_flags} === expect_value[slot]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 20) begin
          $display("FAIL entry %0d gate_en %0d: got %08h flags %02h, expected %08h flags %02h", expect_line[slot], gate_en,
                   res_data, res_flags, expect_value[slot][36:5], expect_value[slot][4:0]);
        end
      end
      held_value = {res_data, res_flags};
      expect_valid[slot] = 1'b0;
    end else begin
      hold_checks++;
      if ({res_data, res_flags} === held_value) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 20) begin
          $display("FAIL hold in cycle %0d gate_en %0d: got %08h flags %02h, held %08h flags %02h", cycle, gate_en,
                   res_data, res_flags, held_value[36:5], held_value[4:0]);
        end
      end
    end

    rst_n = !reset;
    in_valid = valid;
    in_op = op;
    in_rm = rm;
    in_a = a;
    in_b = b;

    // A reset drops every operation in flight and clears the bus from the next cycle on
    if (reset) begin
      for (int k = 0; k <= LATENCY; k++) begin
        expect_valid[k] = 1'b0;
      end
      held_value = 37'd0;
    end else if (valid) begin
      due = (cycle + LATENCY) % (LATENCY + 1);
      expect_valid[due] = 1'b1;
      expect_value[due] = expected;
      expect_line[due] = line;
    end

    @(negedge clk);
    cycle++;
  endtask

  task automatic idle();
    step(1'b0, 1'($urandom), 2'($urandom), $urandom, $urandom, 37'd0, 0, 1'b0);
  endtask

  // Run every add and subtract line of one file
  task automatic run_file(input string name, input logic gating, input int idle_percent, input int reset_at);
    logic [143:0] line;
    int ops;

    // Entries past the end of the file keep an op code that no vector uses
    for (int i = 0; i < MAX_VECTORS; i++) begin
      vectors[i] = '1;
    end
    $readmemh(name, vectors);

    gate_en = gating;
    ops = 0;
    for (int i = 0; i < MAX_VECTORS; i++) begin
      line = vectors[i];
      if (line == '1) begin
        break;
      end
      if (gating && idle_percent == 0) begin
        line_count++;
      end
      if (line[143:140] == 4'd6 || line[143:140] == 4'd7) begin
        while (int'($urandom_range(99)) < idle_percent) begin
          idle();
        end
        if (ops == reset_at) begin
          reset_checks++;
          step(1'b1, line[140], line[137:136], line[135:104], line[71:40], 37'd0, i, 1'b1);
        end
        step(1'b1, line[140], line[137:136], line[135:104], line[71:40], {line[39:8], line[4:0]}, i, 1'b0);
        ops++;
        if (gating && idle_percent == 0) begin
          add_count++;
          rm_count[line[137:136]]++;
        end
      end
    end

    for (int k = 0; k <= LATENCY; k++) begin
      idle();
    end
  endtask

  initial begin
    string files [$];
    string name;

    if ($value$plusargs("directed=%s", name)) begin
      files.push_back(name);
    end
    if ($value$plusargs("random=%s", name)) begin
      files.push_back(name);
    end
    if ($value$plusargs("extra=%s", name)) begin
      files.push_back(name);
    end
    if (files.size() == 0) begin
      $fatal(1, "no vector file given (+directed, +random, +extra)");
    end

    passed = 0;
    failed = 0;
    cycle = 0;
    held_value = 37'd0;
    for (int k = 0; k <= LATENCY; k++) begin
      expect_valid[k] = 1'b0;
    end
    test_mode = 1'b0;
    gate_en = 1'b1;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_op = 1'b0;
    in_rm = 2'd0;
    in_a = 32'd0;
    in_b = 32'd0;

    // Reset with every valid low, so that only the reset opens the result gate
    repeat (3) @(negedge clk);
    reset_checks++;
    if ({res_data, res_flags} === 37'd0) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL result register not zero after reset");
    end
    rst_n = 1'b1;

    // Back to back with gating, then with idle cycles under both policies and a reset in traffic
    foreach (files[f]) begin
      run_file(files[f], 1'b1, 0, -1);
    end
    foreach (files[f]) begin
      run_file(files[f], 1'b0, 30, 40 + 300 * f);
    end
    foreach (files[f]) begin
      run_file(files[f], 1'b1, 30, 70 + 500 * f);
    end

    $display("vectors read %0d, add and subtract %0d (RNE %0d, RTZ %0d, RDN %0d, RUP %0d)", line_count, add_count,
             rm_count[0], rm_count[1], rm_count[2], rm_count[3]);
    $display("checks: %0d results, %0d idle holds, %0d resets", vector_checks, hold_checks, reset_checks);
    if (add_count == 0) begin
      failed++;
      $display("FAIL no add or subtract vectors found");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
