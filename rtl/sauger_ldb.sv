// Load-data buffer: 64 entries of eight binary32 lanes held in four two-port macros, with the
// valid bit of every lane kept in flops. A transfer writes its lanes and sets their valid bits at
// the end of its cycle. A read request goes straight to the macro read address and is registered,
// and in the next cycle, the issue cycle, the entry's valid bits are looked up to mask the data.
// A release clears the entry at the end of the issue cycle, so the lookup still sees its lanes.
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
  logic             write_any;
  logic             write_conflict;
  logic             read_enable;

  assign write_any = ld_lanes != 8'h00;

  // Read request
  // The macro read is cut only for the entry written in the same cycle. The valid bits are not
  // consulted here because read_entry arrives too late for the 64-way lookup.
  logic        request_read;
  logic        request_conflict;
  logic        request_release;
  logic        request_clk;
  logic [63:0] request_entry;

  assign write_conflict = ld_fire && ld_entry == read_entry;
  assign read_enable = read_valid && !write_conflict;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_read <= 1'b0;
      request_conflict <= 1'b0;
      request_release <= 1'b0;
    end else begin
      request_read <= read_enable;
      request_conflict <= read_valid && write_conflict;
      request_release <= read_valid && read_release;
    end
  end

  // The entry is held one-hot to keep the issue-cycle lookup a single AND-OR level. It is only
  // looked at behind the three flags above, so it needs no reset.
  sauger_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_mode),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_entry <= 64'd1 << read_entry;
  end

  // Lane valid bits, one clock gate per entry
  for (genvar entry = 0; entry < 64; entry++) begin : gen_entry
    logic       write_hit;
    logic       release_hit;
    logic       entry_clk;
    logic [7:0] valid;

    assign write_hit = ld_fire && ld_entry == 6'(entry);
    assign release_hit = request_release && request_entry[entry];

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

    assign lane_valid[entry] = valid;
  end

  // Issue-cycle lookup
  logic [7:0] entry_lanes;

  always_comb begin
    entry_lanes = 8'h00;
    for (int entry = 0; entry < 64; entry++) begin
      entry_lanes = entry_lanes | (request_entry[entry] ? lane_valid[entry] : 8'h00);
    end
  end

  assign read_lanes = request_read ? entry_lanes : 8'h00;
  assign read_error = request_conflict || (request_read && entry_lanes == 8'h00);

  // Lanes of the entry being written
  logic [7:0] write_entry_lanes;

  assign write_entry_lanes = lane_valid[ld_entry];
  assign overwrite_error = ld_fire && (write_entry_lanes & ld_lanes) != 8'h00;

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
    assign read_data[32*lane +: 32] = read_lanes[lane] ? ram_data[32*lane +: 32] : 32'h0000_0000;
  end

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
      gained <= ld_fire && write_any && write_entry_lanes == 8'h00;
      lost <= request_release && entry_lanes != 8'h00 && !(ld_fire && write_any && request_entry[ld_entry]);
      occupancy <= occupancy + 7'(gained) - 7'(lost);
    end
  end

endmodule
