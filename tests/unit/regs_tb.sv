// Unit testbench of the AHB-Lite register block with asynchronous core_clk and hclk
`timescale 1ps / 1ps

module regs_tb;

  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [3:0]  op_done = '0;
  logic [3:0]  op_scalar = '0;
  logic        ldb_write = 1'b0;
  logic        ldb_read = 1'b0;
  logic [5:0]  error_events = '0;
  logic [6:0]  ldb_occupancy = '0;
  logic [3:0]  gate_en;
  logic [1:0]  iso_en;

  assign ahb_hready = ahb_hreadyout;

  sauger_regs dut (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .op_done       (op_done),
    .op_scalar     (op_scalar),
    .ldb_write     (ldb_write),
    .ldb_read      (ldb_read),
    .error_events  (error_events),
    .ldb_occupancy (ldb_occupancy),
    .gate_en       (gate_en),
    .iso_en        (iso_en)
  );

  // Clocks: core_clk 1111 ps, hclk 2500 ps. A stretch of one low phase of hclk moves its phase.
  int hclk_stretch = 0;
  int hclk_offset = 0;

  initial begin
    if (!$value$plusargs("hclk_offset=%d", hclk_offset)) begin
      hclk_offset = 0;
    end
    #(hclk_offset);
    forever begin
      #1250 hclk = 1'b1;
      #1250 hclk = 1'b0;
      if (hclk_stretch != 0) begin
        #(hclk_stretch);
        hclk_stretch = 0;
      end
    end
  end

  always begin
    #556 core_clk = 1'b1;
    #555 core_clk = 1'b0;
  end

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input logic [31:0] got, input logic [31:0] expected);
    if (got === expected) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40) begin
        $display("FAIL %s at %0t ps: got %h, expected %h", name, $time, got, expected);
      end
    end
  endtask

  // Model of the core side. Events are presented 100 ps after a core_clk edge and counted at
  // once. The bench changes CNT_EN and CNT_CLEAR only with the traffic stopped.
  localparam int HISTORY = 64;

  bit          traffic = 1'b0;
  bit          write_stream = 1'b0;
  int          burst_cycles = 0;
  logic [5:0]  directed_errors = '0;
  bit          model_count_enable = 1'b1;
  bit          model_clear = 1'b0;
  logic [9:0]  model_policy = 10'h13F;
  logic [31:0] model_counter [15];
  logic [5:0]  model_sticky = '0;
  logic [31:0] history [HISTORY][15];
  int          core_cycle = 0;
  time         last_core_reset = 0;

  task automatic clear_model();
    for (int word = 0; word < 15; word++) begin
      model_counter[word] = 32'd0;
    end
    model_sticky = 6'h00;
  endtask

  initial begin
    clear_model();
    forever begin
      @(posedge core_clk);
      if (!core_rst_n) begin
        clear_model();
        last_core_reset = $time;
      end
      #100;
      op_done = '0;
      op_scalar = '0;
      ldb_write = 1'b0;
      ldb_read = 1'b0;
      error_events = '0;
      if (core_rst_n) begin
        if (traffic) begin
          op_done = 4'($urandom);
          op_scalar = 4'($urandom);
          ldb_write = 1'($urandom);
          ldb_read = 1'($urandom);
          error_events = ($urandom_range(3) == 0) ? 6'($urandom) : 6'h00;
        end else if (burst_cycles > 0) begin
          op_done = 4'b0001;
          burst_cycles--;
        end
        if (write_stream) begin
          ldb_write = 1'b1;
        end
        if (directed_errors != 6'h00) begin
          error_events = directed_errors;
          directed_errors = 6'h00;
        end
        if (model_clear) begin
          clear_model();
        end else begin
          if (model_count_enable) begin
            for (int pipe = 0; pipe < 4; pipe++) begin
              if (op_done[pipe]) begin
                model_counter[4 + 2 * pipe] += 32'd1;
                model_counter[5 + 2 * pipe] += op_scalar[pipe] ? 32'd1 : 32'd8;
              end
            end
            model_counter[12] += 32'(ldb_write);
            model_counter[13] += 32'(ldb_read);
            model_counter[14] += 32'(error_events != 6'h00);
          end
          model_sticky = model_sticky | error_events;
        end
      end
      core_cycle++;
      for (int word = 0; word < 15; word++) begin
        history[core_cycle % HISTORY][word] = model_counter[word];
      end
    end
  end

  function automatic logic [31:0] model_word(input int word);
    if (word == 1) begin
      return {6'h00, model_policy, 1'b0, ldb_occupancy, 2'b00, model_sticky};
    end else if (word >= 4 && word <= 14) begin
      return model_counter[word];
    end
    return 32'h0000_0000;
  endfunction

  // AHB-Lite master. Inputs are driven and outputs sampled 1 ps after an hclk edge; the outputs
  // depend on flops only. A transfer list runs pipelined, and an hclk reset abandons it.
  logic        xfer_write [16];
  logic [11:0] xfer_address [16];
  logic [31:0] xfer_wdata [16];
  logic [31:0] xfer_rdata [16];
  logic        xfer_resp [16];
  int          xfer_waits [16];
  bit          xfer_done [16];
  int          xfer_count = 0;
  bit          xfer_aborted = 1'b0;
  time         last_edge = 0;

  task automatic ahb_run(input bit start_now);
    int address_index;
    int data_index;
    int waits;

    address_index = 0;
    data_index = -1;
    waits = 0;
    xfer_aborted = 1'b0;
    for (int index = 0; index < xfer_count; index++) begin
      xfer_done[index] = 1'b0;
      xfer_rdata[index] = 32'hxxxx_xxxx;
      xfer_resp[index] = 1'bx;
      xfer_waits[index] = -1;
    end
    if (!start_now) begin
      @(posedge hclk);
      #1;
    end
    forever begin
      if (!hresetn) begin
        xfer_aborted = 1'b1;
        break;
      end
      if (address_index < xfer_count) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = xfer_address[address_index];
        ahb_hwrite = xfer_write[address_index];
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_haddr = 12'h000;
        ahb_hwrite = 1'b0;
      end
      if (data_index >= 0) begin
        ahb_hwdata = xfer_wdata[data_index];
      end
      if (ahb_hreadyout) begin
        if (data_index >= 0) begin
          xfer_rdata[data_index] = ahb_hrdata;
          xfer_resp[data_index] = ahb_hresp;
          xfer_waits[data_index] = waits;
          xfer_done[data_index] = 1'b1;
        end
        waits = 0;
        if (address_index < xfer_count) begin
          data_index = address_index;
          address_index++;
        end else begin
          data_index = -1;
        end
      end else begin
        waits++;
        if (waits > 200) begin
          check("AHB wait-state watchdog", 32'(waits), 32'd0);
          break;
        end
      end
      @(posedge hclk);
      last_edge = $time;
      #1;
      if (data_index < 0 && address_index >= xfer_count) begin
        break;
      end
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  task automatic ahb_single(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input bit start_now);
    xfer_count = 1;
    xfer_write[0] = write;
    xfer_address[0] = address;
    xfer_wdata[0] = data;
    ahb_run(start_now);
  endtask

  task automatic read_expect(input string name, input logic [11:0] address, input logic [31:0] expected);
    ahb_single(1'b0, address, 32'h0, 1'b0);
    check({name, " response"}, 32'(xfer_resp[0]), 32'd0);
    check(name, xfer_rdata[0], expected);
  endtask

  task automatic write_expect(input string name, input logic [11:0] address, input logic [31:0] data);
    ahb_single(1'b1, address, data, 1'b0);
    check({name, " response"}, 32'(xfer_resp[0]), 32'd0);
  endtask

  // Every core-side register, pipelined, against the model
  task automatic read_all(input string name);
    int words [12] = '{1, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14};
    xfer_count = 12;
    for (int index = 0; index < 12; index++) begin
      xfer_write[index] = 1'b0;
      xfer_address[index] = 12'(4 * words[index]);
    end
    ahb_run(1'b0);
    for (int index = 0; index < 12; index++) begin
      check($sformatf("%s word %0d response", name, words[index]), 32'(xfer_resp[index]), 32'd0);
      check($sformatf("%s word %0d", name, words[index]), xfer_rdata[index], model_word(words[index]));
    end
  endtask

  // POLICY write; the core copy must follow by the third core_clk edge after the write's edge
  time last_core_edge = 0;

  always @(posedge core_clk) begin
    last_core_edge = $time;
  end

  task automatic write_policy(input logic [31:0] value);
    int edges;
    write_expect("POLICY write", 12'h000, value);
    model_policy = value[9:0] & 10'h33F;
    edges = (last_core_edge > last_edge) ? 1 : 0;
    while (edges < 3) begin
      @(posedge core_clk);
      edges++;
    end
    #1;
    check("gate_en follows POLICY", 32'(gate_en), 32'(model_policy[3:0]));
    check("iso_en follows POLICY", 32'(iso_en), 32'(model_policy[5:4]));
    model_count_enable = model_policy[8];
    model_clear = model_policy[9];
    repeat (2) @(posedge core_clk);
  endtask

  task automatic preload_counters(input logic [31:0] value);
    dut.u_core.gen_pipe[0].u_operations.value = value;
    dut.u_core.gen_pipe[0].u_lanes.value = value;
    dut.u_core.gen_pipe[1].u_operations.value = value;
    dut.u_core.gen_pipe[1].u_lanes.value = value;
    dut.u_core.gen_pipe[2].u_operations.value = value;
    dut.u_core.gen_pipe[2].u_lanes.value = value;
    dut.u_core.gen_pipe[3].u_operations.value = value;
    dut.u_core.gen_pipe[3].u_lanes.value = value;
    dut.u_core.u_writes.value = value;
    dut.u_core.u_reads.value = value;
    dut.u_core.u_errors.value = value;
    for (int word = 4; word < 15; word++) begin
      model_counter[word] = value;
    end
  endtask

  task automatic settle();
    traffic = 1'b0;
    repeat (6) @(posedge core_clk);
  endtask

  // Resets. hclk_reset returns in the first hclk cycle with hresetn high, core_reset at the
  // moment the internal core reset (ld_ready) rises, 50 ps after a core_clk edge.
  task automatic hclk_reset(input int cycles);
    @(posedge hclk);
    #5;
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #5;
    hresetn = 1'b1;
    model_policy = 10'h13F;
  endtask

  task automatic core_reset_assert();
    @(posedge core_clk);
    #50;
    core_rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge core_clk);
    #50;
    core_rst_n = 1'b1;
  endtask

  task automatic core_reset(input int cycles);
    core_reset_assert();
    repeat (cycles - 1) @(posedge core_clk);
    core_reset_release();
  endtask

  // Stretch hclk so that its next rising edge comes target ps after a core_clk rising edge, and
  // return at that edge
  task automatic hclk_phase(input int target);
    @(posedge hclk);
    hclk_stretch = int'((64'(target) + 64'd1111 - ($time + 64'd1944) % 64'd1111) % 64'd1111);
    @(posedge hclk);
  endtask

  // AHB response rule: ERROR takes exactly two cycles, the first with hreadyout low
  logic previous_ready = 1'b1;
  logic previous_resp = 1'b0;
  bit   previous_valid = 1'b0;
  int   protocol_errors = 0;

  initial begin
    forever begin
      @(posedge hclk);
      #1;
      if (hresetn && previous_valid) begin
        if (!previous_ready && previous_resp && !(ahb_hreadyout && ahb_hresp)) begin
          protocol_errors++;
        end
        if (ahb_hreadyout && ahb_hresp && !(!previous_ready && previous_resp)) begin
          protocol_errors++;
        end
      end
      previous_ready = ahb_hreadyout;
      previous_resp = ahb_hresp;
      previous_valid = hresetn;
    end
  end

  // Crossing checks inside the block: the snapshot is stable for a full hclk period when hclk
  // copies it, and a request rises only after the core has seen the previous one drop.
  time snapshot_changed = 0;
  int  unstable_copies = 0;
  int  early_requests = 0;
  int  copies = 0;

  logic [31:0] snapshot_seen = '0;
  logic        request_seen = 1'b0;
  int          snapshot_loads = 0;

  always @(dut.u_core.snapshot) begin
    snapshot_loads++;
  end

  // Captures since the last request rose, and the age of the snapshot, at the last copy
  int  captures = 0;
  int  captures_at_request = 0;
  time capture_time = 0;
  time copy_time = 0;
  int  copy_captures = 0;
  time copy_age = 0;

  initial begin
    forever begin
      @(posedge core_clk);
      if (dut.u_core.capture === 1'b1) begin
        captures++;
        capture_time = $time;
      end
      #1;
      if (dut.u_core.snapshot !== snapshot_seen) begin
        snapshot_changed = $time - 1;
        snapshot_seen = dut.u_core.snapshot;
      end
    end
  end

  initial begin
    forever begin
      @(posedge hclk);
      if (dut.u_ahb.start === 1'b1) begin
        captures_at_request = captures;
      end
      if (dut.u_ahb.complete && !test_mode) begin
        copies++;
        copy_time = $time;
        copy_captures = captures - captures_at_request;
        copy_age = $time - capture_time;
        if ($time - snapshot_changed < 2500) begin
          unstable_copies++;
        end
      end
      #1;
      if (dut.u_ahb.request && !request_seen) begin
        if (dut.u_core.u_request_sync.stage != 2'b00 || dut.u_core.acknowledge) begin
          early_requests++;
        end
      end
      request_seen = dut.u_ahb.request;
    end
  end

  // Watchdog
  initial begin
    #20ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish(0);
  end

  // Tests
  int   either_okay = 0;
  int   either_error = 0;
  int   late_reset_okay = 0;
  int   late_reset_error = 0;
  int   acknowledge_resets_failed = 0;
  int   hresetn_core_trials = 0;
  int   hresetn_core_drops = 0;
  int   hresetn_core_acknowledged = 0;
  int   hresetn_core_error = 0;
  int   hresetn_core_okay = 0;
  logic [31:0] earlier;
  logic [31:0] value;
  int   word;

  initial begin
    // Both resets from power-up
    repeat (6) @(posedge hclk);
    core_reset_release();
    hclk_reset(1);

    // Outputs known after reset
    check("hreadyout after reset", 32'(ahb_hreadyout), 32'd1);
    check("hresp after reset", 32'(ahb_hresp), 32'd0);
    check("hrdata after reset", ahb_hrdata, 32'h0);

    // POLICY reset value, read in the first cycle after hresetn rises
    ahb_single(1'b0, 12'h000, 32'h0, 1'b1);
    check("POLICY after reset, first cycle", xfer_rdata[0], 32'h0000_013F);
    check("POLICY first cycle response", 32'(xfer_resp[0]), 32'd0);
    check("POLICY no wait state", 32'(xfer_waits[0]), 32'd0);
    check("gate_en default", 32'(gate_en), 32'hF);
    check("iso_en default", 32'(iso_en), 32'h3);

    // POLICY writes and reads, back to back
    xfer_count = 5;
    xfer_write[0] = 1'b1;
    xfer_address[0] = 12'h000;
    xfer_wdata[0] = 32'hFFFF_FFFF;
    xfer_write[1] = 1'b0;
    xfer_address[1] = 12'h000;
    xfer_write[2] = 1'b1;
    xfer_address[2] = 12'h000;
    xfer_wdata[2] = 32'h0000_0000;
    xfer_write[3] = 1'b0;
    xfer_address[3] = 12'h003;
    xfer_write[4] = 1'b0;
    xfer_address[4] = 12'h008;
    ahb_run(1'b0);
    check("POLICY all ones reads its bits", xfer_rdata[1], 32'h0000_033F);
    check("POLICY zero, address bits 1:0 ignored", xfer_rdata[3], 32'h0000_0000);
    check("unmapped 0x008 after POLICY", xfer_rdata[4], 32'h0000_0000);
    for (int index = 0; index < 5; index++) begin
      check("back-to-back response", 32'(xfer_resp[index]), 32'd0);
      check("back-to-back no wait state", 32'(xfer_waits[index]), 32'd0);
    end
    model_policy = 10'h000;

    // Core copy follows within three core cycles, over drifting phases
    for (int trial = 0; trial < 12; trial++) begin
      write_policy(32'($urandom) & 32'h0000_003F | 32'h0000_0100);
      hclk_stretch = 97 * trial;
    end
    write_policy(32'h0000_0013);
    read_expect("STATUS shows the core copy", 12'h004, model_word(1));

    // Unmapped offsets read zero and writes to them and to read-only registers are ignored
    write_policy(32'h0000_013F);
    settle();
    read_expect("unmapped 0x00C", 12'h00C, 32'h0);
    read_expect("unmapped 0x03C", 12'h03C, 32'h0);
    read_expect("unmapped 0x040", 12'h040, 32'h0);
    read_expect("unmapped 0xFFC", 12'hFFC, 32'h0);
    write_expect("write to STATUS", 12'h004, 32'hFFFF_FFFF);
    write_expect("write to FMA0_OPS", 12'h010, 32'h1234_5678);
    write_expect("write to unmapped", 12'h3FC, 32'hFFFF_FFFF);
    read_expect("POLICY unchanged by other writes", 12'h000, 32'h0000_013F);
    read_all("idle counters");

    // Counters under random traffic, read exactly once it stops
    ldb_occupancy = 7'd37;
    traffic = 1'b1;
    repeat (500) @(posedge core_clk);
    settle();
    read_all("counters after traffic");

    // Snapshot reads while the counters move: each value is one the counter held
    traffic = 1'b1;
    for (int trial = 0; trial < 40; trial++) begin
      int start_cycle;
      bit found;
      word = 4 + (trial % 11);
      start_cycle = core_cycle;
      ahb_single(1'b0, 12'(4 * word), 32'h0, 1'b0);
      found = 1'b0;
      for (int cycle = start_cycle - 4; cycle <= core_cycle; cycle++) begin
        if (history[cycle % HISTORY][word] == xfer_rdata[0]) begin
          found = 1'b1;
        end
      end
      check($sformatf("snapshot of word %0d during traffic", word), 32'(found), 32'd1);
      check("snapshot during traffic response", 32'(xfer_resp[0]), 32'd0);
      hclk_stretch = 131 * trial % 1111;
    end
    settle();
    read_all("counters after reads in traffic");

    // CNT_EN low stops the counters
    write_policy(32'h0000_003F);
    traffic = 1'b1;
    repeat (200) @(posedge core_clk);
    settle();
    read_all("counters with CNT_EN low");
    write_policy(32'h0000_013F);

    // CNT_CLEAR holds counters and sticky bits at zero
    write_policy(32'h0000_033F);
    traffic = 1'b1;
    repeat (100) @(posedge core_clk);
    settle();
    read_all("counters with CNT_CLEAR");
    write_policy(32'h0000_013F);
    traffic = 1'b1;
    repeat (100) @(posedge core_clk);
    settle();
    read_all("counters after CNT_CLEAR");

    // Each sticky bit alone, and two errors in one cycle count once
    write_policy(32'h0000_033F);
    write_policy(32'h0000_013F);
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      earlier = model_counter[14];
      directed_errors = 6'(1 << bit_index);
      settle();
      read_expect($sformatf("STATUS after error bit %0d", bit_index), 12'h004, model_word(1));
      read_expect("PROTOCOL_ERRORS counts one", 12'h038, earlier + 32'd1);
    end
    directed_errors = 6'b010001;
    settle();
    read_expect("PROTOCOL_ERRORS counts a cycle once", 12'h038, model_counter[14]);

    // Core reset alone: core-side accesses get ERROR at once, POLICY stays and answers
    write_policy(32'h0000_0120);
    traffic = 1'b1;
    repeat (50) @(posedge core_clk);
    traffic = 1'b0;
    core_reset_assert();
    repeat (8) @(posedge core_clk);
    check("gate_en default in core reset", 32'(gate_en), 32'hF);
    check("iso_en default in core reset", 32'(iso_en), 32'h3);
    ahb_single(1'b0, 12'h010, 32'h0, 1'b0);
    check("read in core reset is ERROR", 32'(xfer_resp[0]), 32'd1);
    check("ERROR without extra wait state", 32'(xfer_waits[0]), 32'd1);
    ahb_single(1'b1, 12'h004, 32'h0, 1'b0);
    check("write in core reset is ERROR", 32'(xfer_resp[0]), 32'd1);
    read_expect("POLICY readable in core reset", 12'h000, 32'h0000_0120);
    read_expect("unmapped readable in core reset", 12'h008, 32'h0);
    core_reset_release();
    repeat (3) @(posedge core_clk);
    #1;
    check("gate_en follows after core reset", 32'(gate_en), 32'h0);
    check("iso_en follows after core reset", 32'(iso_en), 32'h2);
    repeat (4) @(posedge hclk);
    read_all("counters cleared by core reset");
    write_policy(32'h0000_013F);

    // Core reset in mid-traffic
    traffic = 1'b1;
    repeat (100) @(posedge core_clk);
    core_reset(6);
    repeat (100) @(posedge core_clk);
    settle();
    read_all("counters after core reset in traffic");

    // OKAY from the third hclk edge after ld_ready rises, either at the second, ERROR at the first
    for (int trial = 0; trial < 24; trial++) begin
      for (int edge_number = 1; edge_number <= 4; edge_number++) begin
        core_reset(8);
        repeat (edge_number - 1) @(posedge hclk);
        if (edge_number > 1) begin
          #1;
        end
        ahb_single(1'b0, 12'h030, 32'h0, 1'b1);
        if (edge_number == 1) begin
          check("ERROR at the first edge after ld_ready", 32'(xfer_resp[0]), 32'd1);
        end else if (edge_number == 2) begin
          if (xfer_resp[0]) begin
            either_error++;
          end else begin
            either_okay++;
            check("OKAY at the second edge reads the cleared counter", xfer_rdata[0], 32'd0);
          end
        end else begin
          check($sformatf("OKAY at edge %0d after ld_ready", edge_number), 32'(xfer_resp[0]), 32'd0);
          check("value after core reset", xfer_rdata[0], 32'd0);
        end
        repeat (3) @(posedge hclk);
      end
      hclk_stretch = 1 + 47 * trial;
    end

    // Core reset during a snapshot read. Asserted before the request reaches the core it must
    // give ERROR. Later, the read may also finish with the snapshot taken before the reset.
    for (int trial = 0; trial < 40; trial++) begin
      traffic = 1'b1;
      repeat (20) @(posedge core_clk);
      settle();
      earlier = model_counter[12];
      fork
        ahb_single(1'b0, 12'h030, 32'h0, 1'b0);
        begin
          repeat (trial % 10) @(posedge core_clk);
          core_reset(12);
        end
      join
      if (trial % 10 == 0) begin
        check("core reset early in a read gives ERROR", 32'(xfer_resp[0]), 32'd1);
      end else if (xfer_resp[0]) begin
        late_reset_error++;
      end else begin
        late_reset_okay++;
        check("read finished before the core reset", xfer_rdata[0], earlier);
      end
      repeat (4) @(posedge hclk);
      read_expect("counter read after core reset", 12'h030, 32'd0);
      hclk_stretch = 89 * trial % 1111;
    end

    // hclk reset of one cycle during a counter read. The counter moves during the reset, and the
    // read in the first cycle after it must return the new value.
    for (int trial = 0; trial < 60; trial++) begin
      traffic = 1'b1;
      repeat (10) @(posedge core_clk);
      settle();
      write_policy(32'h0000_0100);
      fork
        ahb_single(1'b0, 12'h010, 32'h0, 1'b0);
        begin
          repeat (1 + trial % 10) @(posedge hclk);
          #4;
          hresetn = 1'b0;
          burst_cycles = 1 + trial % 3;
          @(posedge hclk);
          #5;
          hresetn = 1'b1;
          model_policy = 10'h13F;
        end
      join
      ahb_single(1'b0, 12'h010, 32'h0, 1'b1);
      check("read after hclk reset response", 32'(xfer_resp[0]), 32'd0);
      check("read after hclk reset is fresh", xfer_rdata[0], model_counter[4]);
      read_expect("second read after hclk reset", 12'h010, model_counter[4]);
      check("gate_en back to default after hclk reset", 32'(gate_en), 32'hF);
      hclk_stretch = 113 * trial % 1111;
    end

    // Longer hclk reset during a read, then a POLICY write in the first cycle after it
    fork
      ahb_single(1'b0, 12'h014, 32'h0, 1'b0);
      begin
        repeat (3) @(posedge hclk);
        #4;
        hresetn = 1'b0;
        repeat (4) @(posedge hclk);
        #5;
        hresetn = 1'b1;
        model_policy = 10'h13F;
      end
    join
    ahb_single(1'b1, 12'h000, 32'h0000_0005, 1'b1);
    check("POLICY write in first cycle after hclk reset", 32'(xfer_resp[0]), 32'd0);
    model_policy = 10'h005;
    read_expect("POLICY write in first cycle took effect", 12'h000, 32'h0000_0005);
    read_expect("counter unchanged by hclk reset", 12'h014, model_counter[5]);
    write_policy(32'h0000_013F);

    // A read abandoned by a core reset ends ERROR, and the core, still in reset, acknowledges its
    // request. The request falls on that acknowledge, the handshake goes idle before the core
    // leaves reset, and reads after the core reset and an hclk reset get fresh snapshots.
    traffic = 1'b1;
    repeat (30) @(posedge core_clk);
    settle();
    fork
      ahb_single(1'b0, 12'h018, 32'h0, 1'b0);
      begin
        wait (dut.u_ahb.request);
        core_reset_assert();
      end
    join
    check("read abandoned by core reset", 32'(xfer_resp[0]), 32'd1);
    for (int cycle = 0; cycle < 8 && dut.u_ahb.request; cycle++) begin
      @(posedge hclk);
      #1;
    end
    check("abandoned request acknowledged and dropped in core reset",
          {dut.u_ahb.request, dut.u_ahb.acknowledge_seen, core_rst_n}, 3'b010);
    for (int cycle = 0; cycle < 8 && dut.u_ahb.acknowledge_seen; cycle++) begin
      @(posedge hclk);
      #1;
    end
    check("acknowledge of the abandoned request falls in core reset",
          {dut.u_ahb.acknowledge_seen, dut.u_core.acknowledge, core_rst_n}, 3'b000);
    hclk_reset(1);
    repeat (2) @(posedge hclk);
    check("no request after hclk reset in core reset", 32'(dut.u_ahb.request), 32'd0);
    core_reset_release();
    traffic = 1'b1;
    repeat (40) @(posedge core_clk);
    settle();
    read_expect("abandoned register fresh after both resets", 12'h018, model_counter[6]);
    read_all("counters after both resets");

    // Core reset and a one-cycle hresetn during a STATUS read, then an LDB_WRITES read in the first
    // cycle after hresetn, with LDB_WRITES counting in every core cycle. An hresetn that sees the
    // core in reset drops the request, and the core can still acknowledge it a few cycles later, so
    // the read behind must not complete on that acknowledge. We sweep eight hclk phases 139 ps
    // apart, hresetn in each hclk cycle of the STATUS read from its address phase on, and a core
    // reset of 1 to 5 cycles starting in each of the last eight core cycles before the hclk edge
    // that samples hresetn low.
    write_stream = 1'b1;
    for (int phase_index = 0; phase_index < 8; phase_index++) begin
      for (int position = 0; position < 7; position++) begin
        for (int length = 1; length <= 5; length++) begin
          int hresetn_cycle;
          int first_start;

          // Core cycles up to the hclk edge that samples hresetn low
          hresetn_cycle = 9 * (position + 2) / 4;
          first_start = (hresetn_cycle > 7) ? hresetn_cycle - 7 : 0;
          for (int core_start = first_start; core_start <= hresetn_cycle; core_start++) begin
            int    phase;
            int    start_cycle;
            bit    dropped;
            bit    acknowledged;
            bit    found;
            time   released;
            string name;

            // Phase of hclk against core_clk
            repeat (7) @(posedge hclk);
            phase = 30 + 139 * phase_index;
            hclk_phase(phase);

            // STATUS read, core reset, and hresetn followed by the LDB_WRITES read
            released = 0;
            acknowledged = 1'b0;
            fork
              ahb_single(1'b0, 12'h004, 32'h0, 1'b0);
              begin
                repeat (core_start) @(posedge core_clk);
                core_reset(length);
              end
              begin
                repeat (1 + position) @(posedge hclk);
                #5;
                hresetn = 1'b0;
                @(posedge hclk);
                dropped = dut.u_ahb.request && !dut.u_ahb.core_running &&
                          !dut.u_ahb.acknowledge_seen;
                #5;
                hresetn = 1'b1;
                model_policy = 10'h13F;
                released = $time;
                start_cycle = core_cycle;
                ahb_single(1'b0, 12'h030, 32'h0, 1'b1);
              end
              begin
                wait (released != 0);
                repeat (6) begin
                  @(posedge hclk);
                  acknowledged |= dut.u_ahb.acknowledge_seen;
                end
              end
            join

            // Read after hresetn
            name = $sformatf("phase %0d ps, hresetn in STATUS cycle %0d, core reset %0d from cycle %0d",
                             phase, position, length, core_start);
            hresetn_core_trials++;
            hresetn_core_drops += dropped;
            hresetn_core_acknowledged += dropped && acknowledged;
            check({name, ": read after hresetn ends"},
                  32'(xfer_done[0] && !$isunknown(xfer_resp[0])), 32'd1);
            if (xfer_resp[0] === 1'b1) begin
              hresetn_core_error++;
            end else if (xfer_resp[0] === 1'b0) begin
              hresetn_core_okay++;
              found = 1'b0;
              for (int cycle = start_cycle - 4; cycle <= core_cycle; cycle++) begin
                if (history[cycle % HISTORY][12] == xfer_rdata[0]) begin
                  found = 1'b1;
                end
              end
              check($sformatf("%s: %h is an LDB_WRITES count from the read", name, xfer_rdata[0]),
                    32'(found), 32'd1);
              check({name, ": copy after hresetn"}, 32'(copy_time > released), 32'd1);
              check({name, ": one capture between request and copy"}, 32'(copy_captures), 32'd1);
              check({name, ": snapshot held an hclk period before the copy"},
                    32'(copy_age >= 2500), 32'd1);
            end
          end
        end
      end
    end
    write_stream = 1'b0;
    check("hresetn drops requests that the core acknowledges",
          32'(hresetn_core_acknowledged > 0), 32'd1);

    // One-cycle core reset just after hclk first samples the acknowledge, with LDB_WRITES counting
    // in every cycle and a STATUS read pipelined behind. hclk never sees this reset, so the read
    // must end OKAY with the snapshot taken before it, and the snapshot must not load again before
    // complete copies it. We sweep the phase of hclk against core_clk in 37 ps steps, starting
    // 10 ps away from the phases at which edges of the two clocks meet.
    write_stream = 1'b1;
    for (int trial = 0; trial < 30; trial++) begin
      int          target;
      int          start_cycle;
      int          acknowledge_cycle;
      int          phase;
      int          loads_at_capture;
      int          loads_at_copy;
      int          failed_before;
      time         acknowledge_time;
      logic [31:0] captured;
      string       name;
      bit          found;

      // Phase of hclk against core_clk
      repeat (60) @(posedge core_clk);
      target = 10 + 37 * trial;
      hclk_phase(target);

      // Counter read with STATUS behind it, and the reset once hclk has seen the acknowledge
      start_cycle = core_cycle;
      xfer_count = 2;
      xfer_write[0] = 1'b0;
      xfer_address[0] = 12'h030;
      xfer_write[1] = 1'b0;
      xfer_address[1] = 12'h004;
      fork
        ahb_run(1'b0);
        begin
          wait (dut.u_ahb.u_acknowledge_sync.stage[0] === 1'b1);
          acknowledge_time = $time;
          acknowledge_cycle = core_cycle;
          captured = dut.u_core.snapshot;
          loads_at_capture = snapshot_loads;
          fork
            begin
              core_reset_assert();
              phase = int'($time - 50 - acknowledge_time);
              core_reset_release();
            end
            begin
              do begin
                @(posedge hclk);
              end while (!dut.u_ahb.complete);
              loads_at_copy = snapshot_loads;
            end
          join
        end
      join

      // Read, snapshot and the read behind it
      failed_before = failed;
      name = $sformatf("one-cycle core reset from the core_clk edge %0d ps after the acknowledge",
                       phase);
      if (phase <= 0 || phase >= 1111) begin
        check({name, ": bench phase between the clocks"}, 32'(phase), 32'd1);
      end
      check({name, ": response"}, 32'(xfer_resp[0]), 32'd0);
      check({name, ": read returns the snapshot taken before the reset"}, xfer_rdata[0], captured);
      check({name, ": snapshot loads between capture and copy"},
            32'(loads_at_copy - loads_at_capture), 32'd0);
      found = 1'b0;
      for (int cycle = start_cycle - 4; cycle <= acknowledge_cycle; cycle++) begin
        if (history[cycle % HISTORY][12] == captured) begin
          found = 1'b1;
        end
      end
      check({name, ": snapshot is a count from before the reset"}, 32'(found), 32'd1);
      check({name, ": STATUS read behind it, response"}, 32'(xfer_resp[1]), 32'd0);
      check({name, ": STATUS read behind it"}, xfer_rdata[1], model_word(1));
      if (failed != failed_before) begin
        acknowledge_resets_failed++;
      end
    end
    write_stream = 1'b0;
    settle();
    read_all("counters after core resets in reads");

    // Clock gates held open by test_mode
    test_mode = 1'b1;
    traffic = 1'b1;
    repeat (200) @(posedge core_clk);
    settle();
    read_all("counters with test_mode");
    test_mode = 1'b0;

    // Counters across the wrap. A run cannot count 2^32 events, so each counter and the model are
    // preloaded just below 0xFFFFFFFF between events, and the traffic carries them over.
    settle();
    preload_counters(32'hFFFF_FFFF);
    burst_cycles = 1;
    repeat (4) @(posedge core_clk);
    settle();
    read_expect("FMA0_OPS at 0xFFFFFFFF counts once more", 12'h010, 32'h0);
    read_expect("FMA0_LANES at 0xFFFFFFFF adds 8", 12'h014, 32'h7);
    read_expect("ADD1_OPS held at 0xFFFFFFFF", 12'h028, 32'hFFFF_FFFF);
    for (int round = 0; round < 4; round++) begin
      preload_counters(32'hFFFF_FFFF - 32'(round * 5));
      traffic = 1'b1;
      repeat (40) @(posedge core_clk);
      settle();
      read_all($sformatf("counters across the wrap, round %0d", round));
    end

    // Block-wide checks
    check("AHB two-cycle ERROR rule", 32'(protocol_errors), 32'd0);
    check("snapshot stable when copied", 32'(unstable_copies), 32'd0);
    check("request rises after the core saw it drop", 32'(early_requests), 32'd0);
    $display("snapshot copies %0d, second-edge responses %0d OKAY %0d ERROR, late core resets %0d OKAY %0d ERROR, end at %0t ps",
             copies, either_okay, either_error, late_reset_okay, late_reset_error, $time);
    $display("core resets after the acknowledge: %0d of 30 trials failed",
             acknowledge_resets_failed);
    $display("hresetn with core resets: %0d trials, %0d requests dropped in core reset, %0d of them acknowledged after hresetn, %0d OKAY %0d ERROR",
             hresetn_core_trials, hresetn_core_drops, hresetn_core_acknowledged, hresetn_core_okay,
             hresetn_core_error);
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
