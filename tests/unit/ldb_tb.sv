// Unit testbench of the load-data buffer against a lane-level model
`timescale 1ps / 1ps

module ldb_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         ld_fire = 1'b0;
  logic [5:0]   ld_entry = '0;
  logic [7:0]   ld_lanes = '0;
  logic [255:0] ld_data = '0;
  logic         read_valid = 1'b0;
  logic [5:0]   read_entry = '0;
  logic         read_release = 1'b0;
  logic [255:0] read_data;
  logic [7:0]   read_lanes;
  logic         overwrite_error;
  logic         read_error;
  logic [6:0]   occupancy;

  sauger_ldb dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .ld_fire         (ld_fire),
    .ld_entry        (ld_entry),
    .ld_lanes        (ld_lanes),
    .ld_data         (ld_data),
    .read_valid      (read_valid),
    .read_entry      (read_entry),
    .read_release    (read_release),
    .read_data       (read_data),
    .read_lanes      (read_lanes),
    .overwrite_error (overwrite_error),
    .read_error      (read_error),
    .occupancy       (occupancy)
  );

  // Core clock, 1111 ps
  always begin
    #556 clk = 1'b1;
    #555 clk = 1'b0;
  end

  // Model
  logic [7:0]   model_valid [64];
  logic [255:0] model_data [64];
  logic [7:0]   expected_lanes;
  logic [255:0] expected_data;
  int           passed = 0;
  int           failed = 0;
  int           cycle = 0;
  int           overwrite_count = 0;
  int           read_error_count = 0;
  logic [6:0]   lagged_occupancy = '0;

  task automatic check(input string name, input logic [255:0] got, input logic [255:0] expected);
    if (got === expected) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) begin
        $display("FAIL %s in cycle %0d: got %h, expected %h", name, cycle, got, expected);
      end
    end
  endtask

  function automatic logic [6:0] model_occupancy();
    logic [6:0] count;
    count = '0;
    for (int entry = 0; entry < 64; entry++) begin
      count = count + 7'(model_valid[entry] != 8'h00);
    end
    return count;
  endfunction

  function automatic logic [255:0] lane_mask(input logic [7:0] lanes);
    logic [255:0] mask;
    for (int lane = 0; lane < 8; lane++) begin
      mask[32*lane +: 32] = {32{lanes[lane]}};
    end
    return mask;
  endfunction

  // One core cycle. The inputs are presented 100 ps after the rising edge, the outputs are checked
  // 50 ps before the next one, and the model moves on at that edge.
  task automatic step(input logic fire, input logic [5:0] entry, input logic [7:0] lanes,
                      input logic [255:0] data, input logic read, input logic [5:0] read_at,
                      input logic release_entry);
    logic       conflict;
    logic       enable;
    logic [7:0] next_lanes;
    logic [255:0] next_data;

    ld_fire = fire && rst_n;
    ld_entry = entry;
    ld_lanes = lanes;
    ld_data = data;
    read_valid = read && rst_n;
    read_entry = read_at;
    read_release = release_entry;
    #961;

    conflict = ld_fire && entry == read_at;
    enable = read_valid && model_valid[read_at] != 8'h00 && !conflict;
    check("read_lanes", 256'(read_lanes), 256'(expected_lanes));
    check("read_data", read_data, expected_data);
    check("overwrite_error", 256'(overwrite_error), 256'(ld_fire && (model_valid[entry] & lanes) != 8'h00));
    check("read_error", 256'(read_error), 256'(read_valid && !enable));
    check("occupancy", 256'(occupancy), 256'(lagged_occupancy));
    if (overwrite_error) begin
      overwrite_count++;
    end
    if (read_error) begin
      read_error_count++;
    end

    next_lanes = enable ? model_valid[read_at] : 8'h00;
    next_data = model_data[read_at] & lane_mask(next_lanes);

    // The occupancy count shows the entries as they stood in the previous cycle
    lagged_occupancy = rst_n ? model_occupancy() : 7'd0;

    @(posedge clk);
    if (!rst_n) begin
      for (int index = 0; index < 64; index++) begin
        model_valid[index] = 8'h00;
      end
      next_lanes = 8'h00;
      next_data = '0;
    end else begin
      if (read_valid && release_entry) begin
        model_valid[read_at] = 8'h00;
      end
      if (ld_fire) begin
        model_valid[entry] = model_valid[entry] | lanes;
        model_data[entry] = (model_data[entry] & ~lane_mask(lanes)) | (data & lane_mask(lanes));
      end
    end
    expected_lanes = next_lanes;
    expected_data = next_data;
    cycle++;
    #100;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      step(1'b0, 6'd0, 8'h00, '0, 1'b0, 6'd0, 1'b0);
    end
  endtask

  task automatic write(input logic [5:0] entry, input logic [7:0] lanes, input logic [255:0] data);
    step(1'b1, entry, lanes, data, 1'b0, 6'd0, 1'b0);
  endtask

  task automatic read(input logic [5:0] entry, input logic release_entry);
    step(1'b0, 6'd0, 8'h00, '0, 1'b1, entry, release_entry);
  endtask

  function automatic logic [255:0] random_data();
    logic [255:0] data;
    for (int word = 0; word < 8; word++) begin
      data[32*word +: 32] = $urandom;
    end
    return data;
  endfunction

  task automatic random_traffic(input int cycles, input int entry_range);
    logic [5:0] entry;
    logic [5:0] read_at;
    logic [7:0] lanes;
    for (int index = 0; index < cycles; index++) begin
      entry = 6'($urandom_range(entry_range - 1));
      read_at = 6'($urandom_range(entry_range - 1));
      lanes = ($urandom_range(3) == 0) ? 8'hFF : 8'($urandom);
      step($urandom_range(2) != 0, entry, lanes, random_data(), $urandom_range(2) != 0, read_at, $urandom_range(3) == 0);
    end
  endtask

  int errors_before;
  logic [255:0] saved;

  initial begin
    for (int index = 0; index < 64; index++) begin
      model_valid[index] = 8'h00;
      model_data[index] = '0;
    end
    expected_lanes = 8'h00;
    expected_data = '0;

    // Reset
    @(posedge clk);
    #100;
    rst_n = 1'b0;
    idle(3);
    rst_n = 1'b1;
    idle(2);

    // Fill every entry, then read each and release it
    for (int entry = 0; entry < 64; entry++) begin
      write(6'(entry), 8'hFF, random_data());
    end
    idle(1);
    check("full occupancy", 256'(occupancy), 256'd64);
    for (int entry = 0; entry < 64; entry++) begin
      read(6'(entry), 1'b0);
    end
    for (int entry = 0; entry < 64; entry++) begin
      read(6'(entry), 1'b1);
    end
    idle(1);
    check("empty occupancy", 256'(occupancy), 256'd0);

    // Partial lanes fill an entry in two transfers without an error
    errors_before = overwrite_count;
    write(6'd5, 8'h0F, random_data());
    write(6'd5, 8'hF0, random_data());
    read(6'd5, 1'b0);
    check("two halves, no overwrite error", 256'(overwrite_count - errors_before), 256'd0);
    check("two halves, all lanes", 256'(read_lanes), 256'hFF);
    idle(1);

    // Stale macro contents of lanes that were released read +0
    write(6'd9, 8'hFF, {8{32'hDEAD_BEEF}});
    read(6'd9, 1'b1);
    write(6'd9, 8'h05, random_data());
    read(6'd9, 1'b0);
    check("stale lanes read +0", 256'(read_data[63:32]), 256'd0);
    idle(1);

    // Overwrite of a valid lane: error pulse, and the write happens
    errors_before = overwrite_count;
    write(6'd7, 8'h03, random_data());
    write(6'd7, 8'h06, random_data());
    check("overwrite pulse", 256'(overwrite_count - errors_before), 256'd1);
    read(6'd7, 1'b0);
    idle(1);

    // Read of an empty entry
    errors_before = read_error_count;
    read(6'd20, 1'b0);
    check("empty read error", 256'(read_error_count - errors_before), 256'd1);
    check("empty read lanes", 256'(read_lanes), 256'd0);
    idle(1);

    // Read and write of one entry in one cycle: +0 and a read error, the write happens
    write(6'd30, 8'hFF, random_data());
    errors_before = read_error_count;
    saved = random_data();
    step(1'b1, 6'd30, 8'h3C, saved, 1'b1, 6'd30, 1'b0);
    check("same-cycle read error", 256'(read_error_count - errors_before), 256'd1);
    check("same-cycle read is +0", read_data, '0);
    read(6'd30, 1'b0);
    check("same-cycle write happened", read_data[191:64], saved[191:64]);
    idle(1);
    errors_before = read_error_count;
    step(1'b1, 6'd31, 8'hFF, random_data(), 1'b1, 6'd31, 1'b0);
    check("same-cycle read of an empty entry", 256'(read_error_count - errors_before), 256'd1);
    read(6'd31, 1'b0);
    idle(1);

    // Release and write of one entry in one cycle: written lanes stay valid
    write(6'd40, 8'hFF, random_data());
    step(1'b1, 6'd40, 8'h0C, random_data(), 1'b1, 6'd40, 1'b1);
    read(6'd40, 1'b0);
    check("release and write", 256'(read_lanes), 256'h0C);
    idle(1);

    // Release and write of different entries in one cycle
    write(6'd41, 8'hFF, random_data());
    step(1'b1, 6'd42, 8'hFF, random_data(), 1'b1, 6'd41, 1'b1);
    read(6'd41, 1'b0);
    read(6'd42, 1'b0);
    idle(1);

    // Release without a read request is ignored
    write(6'd43, 8'h81, random_data());
    step(1'b0, 6'd0, 8'h00, '0, 1'b0, 6'd43, 1'b1);
    read(6'd43, 1'b0);
    check("release without read ignored", 256'(read_lanes), 256'h81);
    idle(1);

    // A transfer with no lanes writes nothing, also beside a release of its entry
    write(6'd44, 8'h00, random_data());
    write(6'd45, 8'h10, random_data());
    step(1'b1, 6'd45, 8'h00, random_data(), 1'b1, 6'd45, 1'b1);
    idle(1);
    check("no-lane transfer and release empty the entry", 256'(occupancy), 256'(model_occupancy()));
    read(6'd45, 1'b0);
    check("no-lane transfer and release read", 256'(read_lanes), 256'd0);
    idle(1);

    // Back-to-back reads, a write then a read of the same entry in the next cycle
    write(6'd50, 8'hFF, random_data());
    read(6'd50, 1'b0);
    write(6'd51, 8'hAA, random_data());
    read(6'd51, 1'b0);
    read(6'd50, 1'b0);
    read(6'd51, 1'b1);
    idle(1);

    // Random traffic on a few entries, then on all
    random_traffic(3000, 4);
    random_traffic(3000, 64);

    // Reset in mid-traffic, and a transfer in the last cycle before it
    random_traffic(200, 8);
    write(6'd3, 8'hFF, random_data());
    rst_n = 1'b0;
    random_traffic(3, 8);
    rst_n = 1'b1;
    check("occupancy after reset", 256'(occupancy), 256'd0);
    check("occupancy model after reset", 256'(lagged_occupancy), 256'd0);
    errors_before = read_error_count;
    read(6'd3, 1'b0);
    check("transfer before reset cleared", 256'(read_error_count - errors_before), 256'd1);
    write(6'd3, 8'h0F, random_data());
    read(6'd3, 1'b0);
    check("transfer in first cycle after reset", 256'(read_lanes), 256'h0F);
    idle(1);
    random_traffic(1000, 8);

    // Clock gates held open by test_mode
    test_mode = 1'b1;
    random_traffic(1000, 8);
    test_mode = 1'b0;
    idle(2);

    $display("%0d overwrite errors and %0d read errors seen", overwrite_count, read_error_count);
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
