// Two lanes of every load-data buffer entry in one fakeregfile_64x64 macro
module sauger_ldb_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_entry,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_entry,
  input  logic [1:0]  write_lanes,
  input  logic [63:0] write_data
);

  logic [63:0] write_mask;

  assign write_mask = {{32{write_lanes[1]}}, {32{write_lanes[0]}}};

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_entry),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_entry),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
