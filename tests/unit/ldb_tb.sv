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
  int           passed = 0;
  int           failed = 0;
  int           cycle = 0;
  int           overwrite_count = 0;
  int           read_error_count = 0;
  logic [6:0]   lagged_occupancy = '0;

  // Request of the previous cycle, as the issue cycle sees it
  logic         pending_valid = 1'b0;
  logic         pending_conflict = 1'b0;
  logic         pending_release = 1'b0;
  logic [5:0]   pending_entry = '0;
  logic [255:0] pending_data = '0;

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

  // The macros must never see a read and a write of one address in one cycle
  task automatic check_macro(input string name, input logic read_enable, input logic [5:0] read_address,
                             input logic write_enable, input logic [5:0] write_address);
    check(name, 256'(read_enable && write_enable && read_address == write_address), 256'd0);
  endtask

  // One core cycle. The inputs are presented 100 ps after the rising edge, the outputs are checked
  // 50 ps before the next one, and the model moves on at that edge.
  task automatic step(input logic fire, input logic [5:0] entry, input logic [7:0] lanes,
                      input logic [255:0] data, input logic read, input logic [5:0] read_at,
                      input logic release_entry);
    logic       conflict;
    logic [7:0] issue_lanes;
    logic       issue_error;

    ld_fire = fire && rst_n;
    ld_entry = entry;
    ld_lanes = lanes;
    ld_data = data;
    read_valid = read && rst_n;
    read_entry = read_at;
    read_release = release_entry;
    #961;

    // Lanes and errors of the issue cycle, from the valid bits as they stand now
    conflict = ld_fire && entry == read_at;
    issue_lanes = pending_valid && !pending_conflict ? model_valid[pending_entry] : 8'h00;
    issue_error = pending_valid && (pending_conflict || model_valid[pending_entry] == 8'h00);
    check("read_lanes", 256'(read_lanes), 256'(issue_lanes));
    check("read_data", read_data, pending_data & lane_mask(issue_lanes));
    check("overwrite_error", 256'(overwrite_error), 256'(ld_fire && (model_valid[entry] & lanes) != 8'h00));
    check("read_error", 256'(read_error), 256'(issue_error));
    check("occupancy", 256'(occupancy), 256'(lagged_occupancy));
    check_macro("macro 0 read during write", dut.u_ram_0.u_macro.ren_in, dut.u_ram_0.u_macro.raddr_in,
                dut.u_ram_0.u_macro.wen_in, dut.u_ram_0.u_macro.waddr_in);
    check_macro("macro 1 read during write", dut.u_ram_1.u_macro.ren_in, dut.u_ram_1.u_macro.raddr_in,
                dut.u_ram_1.u_macro.wen_in, dut.u_ram_1.u_macro.waddr_in);
    check_macro("macro 2 read during write", dut.u_ram_2.u_macro.ren_in, dut.u_ram_2.u_macro.raddr_in,
                dut.u_ram_2.u_macro.wen_in, dut.u_ram_2.u_macro.waddr_in);
    check_macro("macro 3 read during write", dut.u_ram_3.u_macro.ren_in, dut.u_ram_3.u_macro.raddr_in,
                dut.u_ram_3.u_macro.wen_in, dut.u_ram_3.u_macro.waddr_in);
    if (overwrite_error) begin
      overwrite_count++;
    end
    if (read_error) begin
      read_error_count++;
    end

    // The occupancy count shows the entries as they stood in the previous cycle
    lagged_occupancy = rst_n ? model_occupancy() : 7'd0;

    // The macros read before this edge's write lands. A release takes effect at the end of the
    // issue cycle, and a write's lanes win over it.
    @(posedge clk);
    if (!rst_n) begin
      for (int index = 0; index < 64; index++) begin
        model_valid[index] = 8'h00;
      end
      pending_valid = 1'b0;
      pending_conflict = 1'b0;
      pending_release = 1'b0;
    end else begin
      if (read_valid) begin
        pending_data = model_data[read_at];
      end
      if (pending_valid && pending_release) begin
        model_valid[pending_entry] = 8'h00;
      end
      if (ld_fire) begin
        model_valid[entry] = model_valid[entry] | lanes;
        model_data[entry] = (model_data[entry] & ~lane_mask(lanes)) | (data & lane_mask(lanes));
      end
      pending_valid = read_valid;
      pending_conflict = read_valid && conflict;
      pending_release = read_valid && release_entry;
      pending_entry = read_at;
    end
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
  int overwrites_before;
  logic [255:0] saved;

  initial begin
    for (int index = 0; index < 64; index++) begin
      model_valid[index] = 8'h00;
      model_data[index] = '0;
    end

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
    idle(2);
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
    idle(1);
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

    // Read of an empty entry: no lanes and the error in the issue cycle
    errors_before = read_error_count;
    read(6'd20, 1'b0);
    check("empty read lanes", 256'(read_lanes), 256'd0);
    check("empty read error in the issue cycle", 256'(read_error), 256'd1);
    idle(1);
    check("empty read error pulse", 256'(read_error_count - errors_before), 256'd1);

    // Read and write of one entry in one cycle: +0 and a read error, the write happens
    write(6'd30, 8'hFF, random_data());
    errors_before = read_error_count;
    saved = random_data();
    step(1'b1, 6'd30, 8'h3C, saved, 1'b1, 6'd30, 1'b0);
    check("same-cycle read is +0", read_data, '0);
    check("same-cycle read error in the issue cycle", 256'(read_error), 256'd1);
    read(6'd30, 1'b0);
    check("same-cycle read error", 256'(read_error_count - errors_before), 256'd1);
    check("same-cycle write happened", read_data[191:64], saved[191:64]);
    idle(1);
    errors_before = read_error_count;
    step(1'b1, 6'd31, 8'hFF, random_data(), 1'b1, 6'd31, 1'b0);
    read(6'd31, 1'b0);
    check("same-cycle read of an empty entry", 256'(read_error_count - errors_before), 256'd1);
    check("same-cycle write to an empty entry", 256'(read_lanes), 256'hFF);
    idle(1);

    // A release takes effect at the end of the issue cycle, so the entry reads back whole there
    // and empty to a request made in that cycle
    write(6'd35, 8'hFF, random_data());
    read(6'd35, 1'b1);
    check("released entry whole in its issue cycle", 256'(read_lanes), 256'hFF);
    read(6'd35, 1'b0);
    check("released entry empty afterwards", 256'(read_lanes), 256'd0);
    check("read after release error", 256'(read_error), 256'd1);
    idle(1);

    // Release taking effect and write of one entry in one cycle: written lanes stay valid, and a
    // written lane that was valid is an overwrite
    write(6'd40, 8'hFF, random_data());
    read(6'd40, 1'b1);
    overwrites_before = overwrite_count;
    write(6'd40, 8'h0C, random_data());
    check("release and write overwrite", 256'(overwrite_count - overwrites_before), 256'd1);
    read(6'd40, 1'b0);
    check("release and write", 256'(read_lanes), 256'h0C);
    idle(1);

    // Release with a read of the entry being written: the release still clears the new lanes
    write(6'd39, 8'hFF, random_data());
    errors_before = read_error_count;
    step(1'b1, 6'd39, 8'h0C, random_data(), 1'b1, 6'd39, 1'b1);
    read(6'd39, 1'b0);
    check("conflicting release", 256'(read_lanes), 256'd0);
    idle(1);
    check("conflicting release errors", 256'(read_error_count - errors_before), 256'd2);

    // Release and write of different entries in one cycle
    write(6'd41, 8'hFF, random_data());
    read(6'd41, 1'b1);
    write(6'd42, 8'hFF, random_data());
    read(6'd41, 1'b0);
    check("other entry released", 256'(read_lanes), 256'd0);
    read(6'd42, 1'b0);
    check("other entry written", 256'(read_lanes), 256'hFF);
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
    read(6'd45, 1'b1);
    write(6'd45, 8'h00, random_data());
    idle(2);
    check("no-lane transfer and release empty the entry", 256'(occupancy), 256'(model_occupancy()));
    read(6'd45, 1'b0);
    check("no-lane transfer and release read", 256'(read_lanes), 256'd0);
    idle(1);
    write(6'd46, 8'h10, random_data());
    errors_before = read_error_count;
    step(1'b1, 6'd46, 8'h00, random_data(), 1'b1, 6'd46, 1'b0);
    idle(1);
    check("no-lane transfer still conflicts", 256'(read_error_count - errors_before), 256'd1);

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
    write(6'd3, 8'h0F, random_data());
    check("transfer before reset cleared", 256'(read_error_count - errors_before), 256'd1);
    read(6'd3, 1'b0);
    check("transfer in first cycle after reset", 256'(read_lanes), 256'h0F);
    idle(1);
    random_traffic(1000, 8);

    // Reset with a release pending for the issue cycle
    write(6'd6, 8'hFF, random_data());
    read(6'd6, 1'b1);
    rst_n = 1'b0;
    idle(1);
    rst_n = 1'b1;
    idle(1);
    check("reset over a pending release", 256'(occupancy), 256'd0);
    random_traffic(200, 8);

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
