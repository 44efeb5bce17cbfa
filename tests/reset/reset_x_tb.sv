// Four-state check that no output of sauger_fpu is unknown after the power-up reset and after a
// reset of each domain alone in mid-traffic

module reset_x_tb;

  parameter int BYPASS_DEPTH = 1;
  parameter int CYCLES = 400;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  logic         iss_fma0_valid = 1'b0;
  logic [2:0]   iss_fma0_op = '0;
  logic [1:0]   iss_fma0_rm = '0;
  logic [5:0]   iss_fma0_tag = '0;
  logic         iss_fma0_scalar = 1'b0;
  logic [3:0]   iss_fma0_src_a = '0;
  logic [3:0]   iss_fma0_src_b = '0;
  logic [3:0]   iss_fma0_src_c = '0;
  logic         iss_fma1_valid = 1'b0;
  logic [2:0]   iss_fma1_op = '0;
  logic [1:0]   iss_fma1_rm = '0;
  logic [5:0]   iss_fma1_tag = '0;
  logic         iss_fma1_scalar = 1'b0;
  logic [3:0]   iss_fma1_src_a = '0;
  logic [3:0]   iss_fma1_src_b = '0;
  logic [3:0]   iss_fma1_src_c = '0;
  logic         iss_add0_valid = 1'b0;
  logic         iss_add0_op = 1'b0;
  logic [1:0]   iss_add0_rm = '0;
  logic [5:0]   iss_add0_tag = '0;
  logic         iss_add0_scalar = 1'b0;
  logic [3:0]   iss_add0_src_a = '0;
  logic [3:0]   iss_add0_src_b = '0;
  logic         iss_add1_valid = 1'b0;
  logic         iss_add1_op = 1'b0;
  logic [1:0]   iss_add1_rm = '0;
  logic [5:0]   iss_add1_tag = '0;
  logic         iss_add1_scalar = 1'b0;
  logic [3:0]   iss_add1_src_a = '0;
  logic [3:0]   iss_add1_src_b = '0;
  logic         iss_ldb_valid = 1'b0;
  logic [5:0]   iss_ldb_entry = '0;
  logic         iss_ldb_release = 1'b0;

  logic [255:0] rf_fma0_a = '0;
  logic [255:0] rf_fma0_b = '0;
  logic [255:0] rf_fma0_c = '0;
  logic [255:0] rf_fma1_a = '0;
  logic [255:0] rf_fma1_b = '0;
  logic [255:0] rf_fma1_c = '0;
  logic [255:0] rf_add0_a = '0;
  logic [255:0] rf_add0_b = '0;
  logic [255:0] rf_add1_a = '0;
  logic [255:0] rf_add1_b = '0;

  logic         res_fma0_valid;
  logic [5:0]   res_fma0_tag;
  logic         res_fma0_scalar;
  logic [255:0] res_fma0_data;
  logic [39:0]  res_fma0_flags;
  logic         res_fma1_valid;
  logic [5:0]   res_fma1_tag;
  logic         res_fma1_scalar;
  logic [255:0] res_fma1_data;
  logic [39:0]  res_fma1_flags;
  logic         res_add0_valid;
  logic [5:0]   res_add0_tag;
  logic         res_add0_scalar;
  logic [255:0] res_add0_data;
  logic [39:0]  res_add0_flags;
  logic         res_add1_valid;
  logic [5:0]   res_add1_tag;
  logic         res_add1_scalar;
  logic [255:0] res_add1_data;
  logic [39:0]  res_add1_flags;

  logic         ld_valid = 1'b0;
  logic         ld_ready;
  logic [5:0]   ld_entry = '0;
  logic [7:0]   ld_lanes = '0;
  logic [255:0] ld_data = '0;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  sauger_fpu #(
    .BYPASS_DEPTH (BYPASS_DEPTH)
  ) dut (.*);

  // The bus has one slave. An unknown hreadyout is taken as ready so that ahb_hready stays known,
  // and the unknown itself is reported by the monitor.
  assign ahb_hready = ahb_hreadyout !== 1'b0;

  // Clocks
  // The hclk phase is offset so that the two domains never share an edge.
  initial forever begin
    #555 core_clk = 1'b1;
    #556 core_clk = 1'b0;
  end

  initial begin
    #317;
    forever #1250 hclk = ~hclk;
  end

  // Output monitor
  localparam int Outputs = 25;

  bit         checking = 1'b0;
  int         samples = 0;
  int         unknown_count[Outputs];
  longint     first_unknown[Outputs];
  string      output_name[Outputs] = '{
    "ld_ready", "ahb_hreadyout", "ahb_hresp", "ahb_hrdata",
    "res_fma0_valid", "res_fma0_tag", "res_fma0_scalar", "res_fma0_data", "res_fma0_flags",
    "res_fma1_valid", "res_fma1_tag", "res_fma1_scalar", "res_fma1_data", "res_fma1_flags",
    "res_add0_valid", "res_add0_tag", "res_add0_scalar", "res_add0_data", "res_add0_flags",
    "res_add1_valid", "res_add1_tag", "res_add1_scalar", "res_add1_data", "res_add1_flags",
    "scan_out"
  };

  function automatic logic [Outputs-1:0] known_outputs();
    logic [Outputs-1:0] known;
    known[0] = !$isunknown(ld_ready);
    known[1] = !$isunknown(ahb_hreadyout);
    known[2] = !$isunknown(ahb_hresp);
    known[3] = !$isunknown(ahb_hrdata);
    known[4] = !$isunknown(res_fma0_valid);
    known[5] = !$isunknown(res_fma0_tag);
    known[6] = !$isunknown(res_fma0_scalar);
    known[7] = !$isunknown(res_fma0_data);
    known[8] = !$isunknown(res_fma0_flags);
    known[9] = !$isunknown(res_fma1_valid);
    known[10] = !$isunknown(res_fma1_tag);
    known[11] = !$isunknown(res_fma1_scalar);
    known[12] = !$isunknown(res_fma1_data);
    known[13] = !$isunknown(res_fma1_flags);
    known[14] = !$isunknown(res_add0_valid);
    known[15] = !$isunknown(res_add0_tag);
    known[16] = !$isunknown(res_add0_scalar);
    known[17] = !$isunknown(res_add0_data);
    known[18] = !$isunknown(res_add0_flags);
    known[19] = !$isunknown(res_add1_valid);
    known[20] = !$isunknown(res_add1_tag);
    known[21] = !$isunknown(res_add1_scalar);
    known[22] = !$isunknown(res_add1_data);
    known[23] = !$isunknown(res_add1_flags);
    known[24] = !$isunknown(scan_out);
    return known;
  endfunction

  task automatic sample_outputs();
    logic [Outputs-1:0] known;
    known = known_outputs();
    samples++;
    for (int index = 0; index < Outputs; index++) begin
      if (!known[index]) begin
        if (unknown_count[index] == 0) begin
          first_unknown[index] = $time;
        end
        unknown_count[index]++;
      end
    end
  endtask

  int results_seen[4] = '{0, 0, 0, 0};
  int ahb_reads_done = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      sample_outputs();
      results_seen[0] += res_fma0_valid === 1'b1;
      results_seen[1] += res_fma1_valid === 1'b1;
      results_seen[2] += res_add0_valid === 1'b1;
      results_seen[3] += res_add1_valid === 1'b1;
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      sample_outputs();
    end
  end

  // Stimulus helpers
  function automatic logic [31:0] random_operand();
    logic [31:0] value;
    value = $urandom;
    case ($urandom_range(7))
      0: value[30:23] = 8'd0;
      1: value[30:23] = 8'd255;
      2: value[30:0] = '0;
      default: ;
    endcase
    return value;
  endfunction

  function automatic logic [255:0] random_vector();
    logic [255:0] vector;
    for (int lane = 0; lane < 8; lane++) begin
      vector[32*lane +: 32] = random_operand();
    end
    return vector;
  endfunction

  function automatic logic [3:0] random_source(input bit operand_c);
    logic [3:0] source;
    case ($urandom_range(9))
      0, 1, 2, 3: source = 4'd0;
      4: source = 4'd1;
      5: source = operand_c ? 4'd2 : 4'd0;
      6: source = 4'd3;
      default: source = 4'($urandom_range(11, 4));
    endcase
    return source;
  endfunction

  // Core traffic
  // Loads write entries 0 to 47 in full and entries 48 to 55 in part, and reads reach every
  // entry, so an unwritten lane of the SRAM model (unknown) is read as well.
  int core_cycle = 0;

  task automatic drive_core_cycle(input bit busy);
    iss_fma0_valid = busy && $urandom_range(3) != 0;
    iss_fma0_op = 3'($urandom);
    iss_fma0_rm = 2'($urandom);
    iss_fma0_tag = 6'($urandom);
    iss_fma0_scalar = $urandom_range(3) == 0;
    iss_fma0_src_a = random_source(1'b0);
    iss_fma0_src_b = random_source(1'b0);
    iss_fma0_src_c = random_source(1'b1);
    iss_fma1_valid = busy && $urandom_range(1) != 0;
    iss_fma1_op = 3'($urandom);
    iss_fma1_rm = 2'($urandom);
    iss_fma1_tag = 6'($urandom);
    iss_fma1_scalar = $urandom_range(1) == 0;
    iss_fma1_src_a = random_source(1'b0);
    iss_fma1_src_b = random_source(1'b0);
    iss_fma1_src_c = random_source(1'b1);
    iss_add0_valid = busy && $urandom_range(2) == 0;
    iss_add0_op = 1'($urandom);
    iss_add0_rm = 2'($urandom);
    iss_add0_tag = 6'($urandom);
    iss_add0_scalar = $urandom_range(3) == 0;
    iss_add0_src_a = random_source(1'b0);
    iss_add0_src_b = random_source(1'b0);
    iss_add1_valid = busy && $urandom_range(4) == 0;
    iss_add1_op = 1'($urandom);
    iss_add1_rm = 2'($urandom);
    iss_add1_tag = 6'($urandom);
    iss_add1_scalar = $urandom_range(1) == 0;
    iss_add1_src_a = random_source(1'b0);
    iss_add1_src_b = random_source(1'b0);
    iss_ldb_valid = busy && $urandom_range(3) == 0;
    iss_ldb_entry = 6'($urandom);
    iss_ldb_release = $urandom_range(7) == 0;
    rf_fma0_a = random_vector();
    rf_fma0_b = random_vector();
    rf_fma0_c = random_vector();
    rf_fma1_a = random_vector();
    rf_fma1_b = random_vector();
    rf_fma1_c = random_vector();
    rf_add0_a = random_vector();
    rf_add0_b = random_vector();
    rf_add1_a = random_vector();
    rf_add1_b = random_vector();
    ld_valid = core_cycle < 56 || (busy && $urandom_range(5) == 0);
    ld_entry = core_cycle < 56 ? 6'(core_cycle) : 6'($urandom_range(47));
    ld_lanes = core_cycle < 48 ? 8'hFF : (core_cycle < 56 ? 8'($urandom) : 8'hFF);
    ld_data = random_vector();
  endtask

  task automatic clear_issue();
    iss_fma0_valid = 1'b0;
    iss_fma1_valid = 1'b0;
    iss_add0_valid = 1'b0;
    iss_add1_valid = 1'b0;
    iss_ldb_valid = 1'b0;
    ld_valid = 1'b0;
  endtask

  // AHB traffic
  task automatic ahb_access(input logic [11:0] address, input bit write, input logic [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    @(posedge hclk);
    while (ahb_hready !== 1'b1) begin
      @(posedge hclk);
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? data : 32'h0;
    @(posedge hclk);
    while (ahb_hready !== 1'b1) begin
      @(posedge hclk);
    end
    ahb_reads_done += !write && ahb_hresp === 1'b0;
  endtask

  // Resets of one domain alone in mid-traffic. The core reset falls and rises at a random point
  // of the cycle, as the port allows, while the traffic runs on; the hclk reset follows hclk edges.
  localparam int CORE_RESET_CYCLE = CYCLES / 3;
  localparam int HCLK_RESET_CYCLE = 2 * CYCLES / 3;

  int core_resets_done = 0;
  int hclk_resets_done = 0;

  task automatic core_reset_pulse();
    fork
      begin
        #($urandom_range(1100));
        core_rst_n = 1'b0;
        #(1111 * 6 + $urandom_range(1100));
        core_rst_n = 1'b1;
        core_resets_done++;
      end
    join_none
  endtask

  task automatic hclk_reset_pulse();
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (2) @(negedge hclk);
    hresetn = 1'b1;
    hclk_resets_done++;
  endtask

  // Reset and run
  bit core_done = 1'b0;

  initial begin
    for (int index = 0; index < Outputs; index++) begin
      unknown_count[index] = 0;
      first_unknown[index] = 0;
    end

    // Both resets low together for four hclk cycles
    repeat (4) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    checking = 1'b1;

    fork
      begin
        wait (ld_ready === 1'b1);
        for (core_cycle = 0; core_cycle < CYCLES; core_cycle++) begin
          @(negedge core_clk);
          drive_core_cycle(core_cycle < CYCLES - 60);
          if (core_cycle == CORE_RESET_CYCLE) begin
            core_reset_pulse();
          end
        end
        @(negedge core_clk);
        clear_issue();
        core_done = 1'b1;
      end
      begin
        ahb_access(12'h000, 1'b0, 32'h0);
        ahb_access(12'h004, 1'b0, 32'h0);
        ahb_access(12'h000, 1'b1, 32'h0000_012A);
        ahb_access(12'h000, 1'b0, 32'h0);
        while (!core_done) begin
          ahb_access(12'(4 * $urandom_range(20)), 1'b0, 32'h0);
          repeat ($urandom_range(3)) @(posedge hclk);
        end
        ahb_access(12'h000, 1'b1, 32'h0000_013F);
        ahb_access(12'h038, 1'b0, 32'h0);
        ahb_access(12'h100, 1'b0, 32'h0);
      end
      begin
        wait (core_cycle >= HCLK_RESET_CYCLE);
        hclk_reset_pulse();
      end
    join

    repeat (20) @(posedge core_clk);
    checking = 1'b0;
    report();
  end

  task automatic report();
    int unknown_outputs;
    unknown_outputs = 0;
    for (int index = 0; index < Outputs; index++) begin
      if (unknown_count[index] != 0) begin
        unknown_outputs++;
        $display("unknown: %s in %0d of %0d samples, first at %0d ps", output_name[index],
                 unknown_count[index], samples, first_unknown[index]);
      end
    end
    $display("results per pipe %0d %0d %0d %0d, AHB reads with OKAY %0d", results_seen[0],
             results_seen[1], results_seen[2], results_seen[3], ahb_reads_done);
    $display("resets in traffic: core %0d at cycle %0d, hclk %0d at cycle %0d", core_resets_done,
             CORE_RESET_CYCLE, hclk_resets_done, HCLK_RESET_CYCLE);
    if (core_resets_done != 1 || hclk_resets_done != 1) begin
      $display("reset_x FAIL: a reset in traffic did not happen");
      $fatal(1);
    end else if (samples < CYCLES) begin
      $display("reset_x FAIL: only %0d samples", samples);
      $fatal(1);
    end else if (results_seen[0] == 0 || results_seen[1] == 0 || results_seen[2] == 0 ||
                 results_seen[3] == 0 || ahb_reads_done == 0) begin
      $display("reset_x FAIL: the traffic did not reach every result bus and the AHB port");
      $fatal(1);
    end else if (unknown_outputs != 0) begin
      $display("reset_x FAIL: %0d outputs unknown after reset (BYPASS_DEPTH %0d)", unknown_outputs,
               BYPASS_DEPTH);
      $fatal(1);
    end else begin
      $display("reset_x PASS: %0d outputs known in %0d samples over %0d core cycles, through both resets in traffic (BYPASS_DEPTH %0d)",
               Outputs, samples, CYCLES, BYPASS_DEPTH);
      $finish;
    end
  endtask

  // Watchdog
  initial begin
    #(1111 * (CYCLES + 2000));
    $display("reset_x FAIL: watchdog expired");
    $fatal(1);
  end

endmodule
