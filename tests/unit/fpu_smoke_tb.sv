// Smoke test of sauger_fpu: a few operations on every pipe, checked for cycle and value

module fpu_smoke_tb;

  parameter int BYPASS_DEPTH = 1;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  logic         iss_fma0_valid;
  logic [2:0]   iss_fma0_op;
  logic [1:0]   iss_fma0_rm;
  logic [5:0]   iss_fma0_tag;
  logic         iss_fma0_scalar;
  logic [3:0]   iss_fma0_src_a;
  logic [3:0]   iss_fma0_src_b;
  logic [3:0]   iss_fma0_src_c;
  logic         iss_fma1_valid;
  logic [2:0]   iss_fma1_op;
  logic [1:0]   iss_fma1_rm;
  logic [5:0]   iss_fma1_tag;
  logic         iss_fma1_scalar;
  logic [3:0]   iss_fma1_src_a;
  logic [3:0]   iss_fma1_src_b;
  logic [3:0]   iss_fma1_src_c;
  logic         iss_add0_valid;
  logic         iss_add0_op;
  logic [1:0]   iss_add0_rm;
  logic [5:0]   iss_add0_tag;
  logic         iss_add0_scalar;
  logic [3:0]   iss_add0_src_a;
  logic [3:0]   iss_add0_src_b;
  logic         iss_add1_valid;
  logic         iss_add1_op;
  logic [1:0]   iss_add1_rm;
  logic [5:0]   iss_add1_tag;
  logic         iss_add1_scalar;
  logic [3:0]   iss_add1_src_a;
  logic [3:0]   iss_add1_src_b;
  logic         iss_ldb_valid;
  logic [5:0]   iss_ldb_entry;
  logic         iss_ldb_release;

  logic [255:0] rf_fma0_a;
  logic [255:0] rf_fma0_b;
  logic [255:0] rf_fma0_c;
  logic [255:0] rf_fma1_a;
  logic [255:0] rf_fma1_b;
  logic [255:0] rf_fma1_c;
  logic [255:0] rf_add0_a;
  logic [255:0] rf_add0_b;
  logic [255:0] rf_add1_a;
  logic [255:0] rf_add1_b;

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

  logic         ld_valid;
  logic         ld_ready;
  logic [5:0]   ld_entry;
  logic [7:0]   ld_lanes;
  logic [255:0] ld_data;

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

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout !== 1'b0;

  // Clocks
  initial forever begin
    #555 core_clk = 1'b1;
    #556 core_clk = 1'b0;
  end

  initial forever begin
    #1250 hclk = ~hclk;
  end

  // Watchdog
  initial begin
    #(1111 * 3000);
    $display("watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  // Checking
  typedef struct {
    int               pipe;
    int               cycle;
    logic [5:0]       tag;
    logic             scalar;
    logic [7:0][31:0] data;
  } expectation_t;

  expectation_t expected[$];
  int           cycle = 0;
  int           passed = 0;
  int           failed = 0;
  bit           monitoring = 1'b0;
  int           origin = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL cycle %0d (origin +%0d): %s", cycle, cycle - origin, what);
    end
  endtask

  function automatic logic [31:0] to_bits(input real value);
    logic [63:0] double_bits;
    double_bits = $realtobits(value);
    if (value == 0.0) begin
      return {double_bits[63], 31'd0};
    end
    return {double_bits[63], 8'(int'(double_bits[62:52]) - 1023 + 127), double_bits[51:29]};
  endfunction

  function automatic logic [7:0][31:0] lanes(input real base, input real step);
    for (int lane = 0; lane < 8; lane++) begin
      lanes[lane] = to_bits(base + step * lane);
    end
  endfunction

  function automatic logic [3:0] bus_valid();
    return {res_add1_valid, res_add0_valid, res_fma1_valid, res_fma0_valid};
  endfunction

  function automatic logic [255:0] bus_data(input int pipe);
    case (pipe)
      0: return res_fma0_data;
      1: return res_fma1_data;
      2: return res_add0_data;
      default: return res_add1_data;
    endcase
  endfunction

  function automatic logic [5:0] bus_tag(input int pipe);
    case (pipe)
      0: return res_fma0_tag;
      1: return res_fma1_tag;
      2: return res_add0_tag;
      default: return res_add1_tag;
    endcase
  endfunction

  function automatic logic bus_scalar(input int pipe);
    case (pipe)
      0: return res_fma0_scalar;
      1: return res_fma1_scalar;
      2: return res_add0_scalar;
      default: return res_add1_scalar;
    endcase
  endfunction

  task automatic expect_result(input int pipe, input int offset, input logic [5:0] tag, input logic scalar,
                               input logic [7:0][31:0] data);
    expectation_t entry;
    entry.pipe = pipe;
    entry.cycle = origin + offset;
    entry.tag = tag;
    entry.scalar = scalar;
    entry.data = data;
    expected.push_back(entry);
  endtask

  // Result monitor
  // Outputs are registered, so sampling on the falling edge sees the cycle's bus.
  always @(negedge core_clk) begin
    if (monitoring) begin
      logic [3:0] valid;
      valid = bus_valid();
      for (int pipe = 0; pipe < 4; pipe++) begin
        int found;
        found = -1;
        foreach (expected[index]) begin
          if (expected[index].pipe == pipe && expected[index].cycle == cycle) begin
            found = index;
          end
        end
        if (valid[pipe]) begin
          check(found >= 0, $sformatf("pipe %0d: unexpected valid, tag %0d", pipe, bus_tag(pipe)));
          if (found >= 0) begin
            check(bus_tag(pipe) == expected[found].tag,
                  $sformatf("pipe %0d: tag %0d, expected %0d", pipe, bus_tag(pipe), expected[found].tag));
            check(bus_scalar(pipe) == expected[found].scalar, $sformatf("pipe %0d: scalar bit", pipe));
            check(bus_data(pipe) == expected[found].data,
                  $sformatf("pipe %0d tag %0d: data %h, expected %h", pipe, expected[found].tag, bus_data(pipe),
                            expected[found].data));
            expected.delete(found);
          end
        end else if (found >= 0) begin
          check(1'b0, $sformatf("pipe %0d: no result for tag %0d", pipe, expected[found].tag));
          expected.delete(found);
        end
      end
    end
  end

  // Issue tasks
  task automatic idle_inputs();
    iss_fma0_valid = 1'b0;
    iss_fma1_valid = 1'b0;
    iss_add0_valid = 1'b0;
    iss_add1_valid = 1'b0;
    iss_ldb_valid = 1'b0;
    iss_ldb_release = 1'b0;
    ld_valid = 1'b0;
  endtask

  task automatic go_to(input int offset);
    while (cycle < origin + offset) begin
      @(negedge core_clk);
      idle_inputs();
    end
  endtask

  task automatic issue_fma(input int pipe, input logic [2:0] op, input logic scalar, input logic [5:0] tag,
                           input logic [3:0] src_a, input logic [3:0] src_b, input logic [3:0] src_c,
                           input logic [7:0][31:0] a, input logic [7:0][31:0] b, input logic [7:0][31:0] c);
    if (pipe == 0) begin
      iss_fma0_valid = 1'b1;
      iss_fma0_op = op;
      iss_fma0_rm = 2'd0;
      iss_fma0_tag = tag;
      iss_fma0_scalar = scalar;
      iss_fma0_src_a = src_a;
      iss_fma0_src_b = src_b;
      iss_fma0_src_c = src_c;
      rf_fma0_a = a;
      rf_fma0_b = b;
      rf_fma0_c = c;
    end else begin
      iss_fma1_valid = 1'b1;
      iss_fma1_op = op;
      iss_fma1_rm = 2'd0;
      iss_fma1_tag = tag;
      iss_fma1_scalar = scalar;
      iss_fma1_src_a = src_a;
      iss_fma1_src_b = src_b;
      iss_fma1_src_c = src_c;
      rf_fma1_a = a;
      rf_fma1_b = b;
      rf_fma1_c = c;
    end
  endtask

  task automatic issue_add(input int pipe, input logic op, input logic scalar, input logic [5:0] tag,
                           input logic [3:0] src_a, input logic [3:0] src_b,
                           input logic [7:0][31:0] a, input logic [7:0][31:0] b);
    if (pipe == 2) begin
      iss_add0_valid = 1'b1;
      iss_add0_op = op;
      iss_add0_rm = 2'd0;
      iss_add0_tag = tag;
      iss_add0_scalar = scalar;
      iss_add0_src_a = src_a;
      iss_add0_src_b = src_b;
      rf_add0_a = a;
      rf_add0_b = b;
    end else begin
      iss_add1_valid = 1'b1;
      iss_add1_op = op;
      iss_add1_rm = 2'd0;
      iss_add1_tag = tag;
      iss_add1_scalar = scalar;
      iss_add1_src_a = src_a;
      iss_add1_src_b = src_b;
      rf_add1_a = a;
      rf_add1_b = b;
    end
  endtask

  // AHB-Lite read, sampled on falling edges of hclk
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge hclk);
    end
    data = ahb_hrdata;
    error = ahb_hresp;
  endtask

  // Stimulus
  logic [31:0] read_data;
  logic        read_error;
  logic [7:0][31:0] zero;
  logic [7:0][31:0] unused;

  initial begin
    zero = '0;
    unused = lanes(-1.0, 0.0);
    idle_inputs();
    iss_ldb_entry = '0;
    ld_entry = '0;
    ld_lanes = '0;
    ld_data = '0;

    // Reset, with an FMA0 issue held up until ld_ready rises
    issue_fma(0, 3'd4, 1'b0, 6'd63, 4'd0, 4'd0, 4'd0, lanes(1.0, 0.0), lanes(1.0, 0.0), zero);
    repeat (6) @(negedge core_clk);
    monitoring = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(negedge core_clk);
      check(ld_ready == (edge_count == 3), $sformatf("ld_ready %0b after edge %0d", ld_ready, edge_count));
    end
    idle_inputs();
    origin = cycle + 2;

    // Plain operations, and an FMA0 add behind a multiply that must take the long path
    go_to(0);
    issue_fma(0, 3'd0, 1'b0, 6'd1, 4'd0, 4'd0, 4'd0, lanes(1.0, 1.0), lanes(2.0, 0.0), lanes(0.5, 0.0));
    expect_result(0, 6, 6'd1, 1'b0, lanes(2.5, 2.0));
    issue_add(2, 1'b0, 1'b0, 6'd2, 4'd0, 4'd0, lanes(1.0, 1.0), lanes(0.25, 0.0));
    expect_result(2, 4, 6'd2, 1'b0, lanes(1.25, 1.0));
    issue_fma(1, 3'd6, 1'b0, 6'd3, 4'd0, 4'd15, 4'd0, lanes(1.0, 1.0), unused, lanes(3.0, 0.0));
    expect_result(1, 4, 6'd3, 1'b0, lanes(4.0, 1.0));
    go_to(2);
    issue_fma(0, 3'd6, 1'b0, 6'd4, 4'd0, 4'd0, 4'd0, lanes(1.0, 0.0), unused, lanes(1.0, 0.0));
    expect_result(0, 8, 6'd4, 1'b0, lanes(2.0, 0.0));

    // Bypass stage 1 and a late-forward accumulation at spacing 2
    go_to(4);
    issue_add(3, 1'b0, 1'b0, 6'd5, 4'd6, 4'd0, unused, lanes(1.0, 0.0));
    expect_result(3, 8, 6'd5, 1'b0, lanes(2.25, 1.0));
    issue_fma(1, 3'd4, 1'b0, 6'd6, 4'd5, 4'd0, 4'd0, unused, lanes(2.0, 0.0), unused);
    expect_result(1, 10, 6'd6, 1'b0, lanes(8.0, 2.0));
    go_to(6);
    issue_fma(1, 3'd0, 1'b0, 6'd7, 4'd0, 4'd0, 4'd2, lanes(1.0, 0.0), lanes(1.0, 0.0), unused);
    expect_result(1, 12, 6'd7, 1'b0, lanes(9.0, 2.0));

    // Scalar result: lanes 1 to 7 of the bus hold
    go_to(8);
    issue_add(2, 1'b1, 1'b1, 6'd8, 4'd0, 4'd0, lanes(10.0, 0.0), lanes(4.0, 0.0));
    begin
      logic [7:0][31:0] scalar_bus;
      scalar_bus = lanes(1.25, 1.0);
      scalar_bus[0] = to_bits(6.0);
      expect_result(2, 12, 6'd8, 1'b1, scalar_bus);

      // Protocol errors: scalar forward to a vector consumer, late without a producer, buffer lane
      go_to(12);
      issue_add(3, 1'b0, 1'b0, 6'd9, 4'd6, 4'd0, unused, zero);
      expect_result(3, 16, 6'd9, 1'b0, scalar_bus);
    end
    go_to(14);
    issue_fma(0, 3'd0, 1'b0, 6'd10, 4'd0, 4'd0, 4'd2, lanes(1.0, 0.0), lanes(1.0, 0.0), unused);
    expect_result(0, 20, 6'd10, 1'b0, lanes(3.0, 0.0));
    go_to(16);
    issue_add(2, 1'b0, 1'b0, 6'd11, 4'd1, 4'd0, unused, lanes(5.0, 0.0));
    expect_result(2, 20, 6'd11, 1'b0, lanes(5.0, 0.0));

    // Load-data buffer: transfer, read request, consumer
    go_to(20);
    ld_valid = 1'b1;
    ld_entry = 6'd5;
    ld_lanes = 8'hFF;
    ld_data = lanes(100.0, 1.0);
    go_to(22);
    iss_ldb_valid = 1'b1;
    iss_ldb_entry = 6'd5;
    iss_ldb_release = 1'b1;
    go_to(23);
    issue_add(3, 1'b0, 1'b0, 6'd12, 4'd1, 4'd0, unused, lanes(0.5, 0.0));
    expect_result(3, 27, 6'd12, 1'b0, lanes(100.5, 1.0));
    go_to(24);
    issue_add(3, 1'b0, 1'b0, 6'd13, 4'd0, 4'd0, lanes(7.0, 0.0), zero);
    expect_result(3, 28, 6'd13, 1'b0, lanes(7.0, 0.0));

    // Bypass stage 2 of ADD1 (reserved, so +0, at depth 1) and stage 1 of the same bus
    go_to(28);
    issue_fma(0, 3'd4, 1'b0, 6'd14, 4'd11, 4'd0, 4'd0, unused, lanes(2.0, 0.0), unused);
    expect_result(0, 34, 6'd14, 1'b0, BYPASS_DEPTH == 2 ? lanes(201.0, 2.0) : zero);
    issue_fma(1, 3'd4, 1'b0, 6'd15, 4'd7, 4'd0, 4'd0, unused, lanes(2.0, 0.0), unused);
    expect_result(1, 34, 6'd15, 1'b0, lanes(14.0, 0.0));

    // Late forward of a scalar result to a vector consumer is an error, and takes the register
    go_to(30);
    issue_fma(1, 3'd4, 1'b1, 6'd16, 4'd0, 4'd0, 4'd0, lanes(3.0, 0.0), lanes(2.0, 0.0), unused);
    begin
      logic [7:0][31:0] scalar_bus;
      scalar_bus = lanes(14.0, 0.0);
      scalar_bus[0] = to_bits(6.0);
      expect_result(1, 36, 6'd16, 1'b1, scalar_bus);
      scalar_bus = lanes(15.0, 0.0);
      scalar_bus[0] = to_bits(7.0);
      go_to(32);
      issue_fma(1, 3'd0, 1'b0, 6'd17, 4'd0, 4'd0, 4'd2, lanes(1.0, 0.0), lanes(1.0, 0.0), unused);
      expect_result(1, 38, 6'd17, 1'b0, scalar_bus);
    end

    go_to(42);
    check(expected.size() == 0, $sformatf("%0d results never arrived", expected.size()));

    // Counters and status through the register block
    ahb_read(12'h004, read_data, read_error);
    check(!read_error && read_data == 32'h013F_0027, $sformatf("STATUS %h, error %0b", read_data, read_error));
    ahb_read(12'h010, read_data, read_error);
    check(!read_error && read_data == 32'd4, $sformatf("FMA0_OPS %0d", read_data));
    ahb_read(12'h024, read_data, read_error);
    check(!read_error && read_data == 32'd17, $sformatf("ADD0_LANES %0d", read_data));
    ahb_read(12'h028, read_data, read_error);
    check(!read_error && read_data == 32'd4, $sformatf("ADD1_OPS %0d", read_data));
    ahb_read(12'h038, read_data, read_error);
    check(!read_error && read_data == 32'd4, $sformatf("PROTOCOL_ERRORS %0d", read_data));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
