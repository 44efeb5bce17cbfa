// Load-data buffer: 64 entries of eight binary32 lanes held in four two-port macros, with the
// valid bit of every lane kept in flops. A transfer writes its lanes and sets their valid bits at
// the end of its cycle. A read request reads the macros at the end of its own cycle and captures
// the entry's valid bits, so in the next cycle the data appears with every invalid lane at +0.
// The macro read is suppressed for an empty entry and for the entry written in the same cycle,
// so the macros never see a read during a write of one address.
module sauger_ldb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         ld_fire,
  input  logic [5:0]   ld_entry,
  input  logic [7:0]   ld_lanes,
  input  logic [255:0] ld_data,
  input  logic         read_valid,
  input  logic [5:0]   read_entry,
  input  logic         read_release,
  output logic [255:0] read_data,
  output logic [7:0]   read_lanes,
  output logic         overwrite_error,
  output logic         read_error,
  output logic [6:0]   occupancy
);

  logic [63:0][7:0] lane_valid;
  logic [63:0]      entry_readable;
  logic [63:0]      entry_filled;
  logic [63:0]      entry_emptied;
  logic             write_any;

  assign write_any = ld_lanes != 8'h00;

  // Lane valid bits, one clock gate per entry
  for (genvar entry = 0; entry < 64; entry++) begin : gen_entry
    logic       write_hit;
    logic       release_hit;
    logic       entry_clk;
    logic [7:0] valid;

    assign write_hit = ld_fire && ld_entry == 6'(entry);
    assign release_hit = read_valid && read_release && read_entry == 6'(entry);

    sauger_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_hit || release_hit || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    // A write's lanes win over a release of the same entry
    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        valid <= 8'h00;
      end else begin
        valid <= (release_hit ? 8'h00 : valid) | (write_hit ? ld_lanes : 8'h00);
      end
    end

    // The write_hit term comes from ld_entry, which arrives before read_entry, so a read of
    // the entry being written is excluded ahead of the late read mux.
    assign lane_valid[entry] = valid;
    assign entry_readable[entry] = valid != 8'h00 && !write_hit;
    assign entry_filled[entry] = write_hit && write_any && valid == 8'h00;
    assign entry_emptied[entry] = release_hit && valid != 8'h00 && !(write_hit && write_any);
  end

  // Read request and protocol errors
  logic [7:0] entry_lanes;
  logic       read_enable;
  logic [7:0] captured_lanes;

  assign entry_lanes = lane_valid[read_entry];
  assign read_enable = read_valid && entry_readable[read_entry];
  assign read_error = read_valid && !read_enable;
  assign overwrite_error = ld_fire && (lane_valid[ld_entry] & ld_lanes) != 8'h00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured_lanes <= 8'h00;
    end else begin
      captured_lanes <= read_enable ? entry_lanes : 8'h00;
    end
  end

  // Macros, two lanes each
  logic [255:0] ram_data;

  sauger_ldb_ram u_ram_0 (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_entry   (read_entry),
    .read_data    (ram_data[63:0]),
    .write_enable (ld_fire && ld_lanes[1:0] != 2'b00),
    .write_entry  (ld_entry),
    .write_lanes  (ld_lanes[1:0]),
    .write_data   (ld_data[63:0])
  );

  sauger_ldb_ram u_ram_1 (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_entry   (read_entry),
    .read_data    (ram_data[127:64]),
    .write_enable (ld_fire && ld_lanes[3:2] != 2'b00),
    .write_entry  (ld_entry),
    .write_lanes  (ld_lanes[3:2]),
    .write_data   (ld_data[127:64])
  );

  sauger_ldb_ram u_ram_2 (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_entry   (read_entry),
    .read_data    (ram_data[191:128]),
    .write_enable (ld_fire && ld_lanes[5:4] != 2'b00),
    .write_entry  (ld_entry),
    .write_lanes  (ld_lanes[5:4]),
    .write_data   (ld_data[191:128])
  );

  sauger_ldb_ram u_ram_3 (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_entry   (read_entry),
    .read_data    (ram_data[255:192]),
    .write_enable (ld_fire && ld_lanes[7:6] != 2'b00),
    .write_entry  (ld_entry),
    .write_lanes  (ld_lanes[7:6]),
    .write_data   (ld_data[255:192])
  );

  // Read data, invalid lanes forced to +0
  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    assign read_data[32*lane +: 32] = captured_lanes[lane] ? ram_data[32*lane +: 32] : 32'h0000_0000;
  end

  assign read_lanes = captured_lanes;

  // Entries with any valid lane, kept as a count. A popcount of 64 bits takes most of a cycle
  // at the slow corner, so we count the entries that fill and empty instead, one cycle late.
  logic gained;
  logic lost;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gained <= 1'b0;
      lost <= 1'b0;
      occupancy <= 7'd0;
    end else begin
      gained <= entry_filled != 64'd0;
      lost <= entry_emptied != 64'd0;
      occupancy <= occupancy + 7'(gained) - 7'(lost);
    end
  end

endmodule
