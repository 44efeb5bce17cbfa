// AHB-Lite register block: the hclk slave with POLICY, and the core-side counters and status
module sauger_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic [3:0]  op_done,
  input  logic [3:0]  op_scalar,
  input  logic        ldb_write,
  input  logic        ldb_read,
  input  logic [5:0]  error_events,
  input  logic [6:0]  ldb_occupancy,
  output logic [3:0]  gate_en,
  output logic [1:0]  iso_en
);

  logic [9:0]  policy;
  logic        request;
  logic [3:0]  request_word;
  logic        acknowledge;
  logic [31:0] snapshot;

  sauger_ahb_slave u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .test_mode     (test_mode),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .policy        (policy),
    .request       (request),
    .request_word  (request_word),
    .acknowledge   (acknowledge),
    .core_reset_n  (core_rst_n),
    .snapshot      (snapshot)
  );

  sauger_regs_core u_core (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .policy        (policy),
    .request       (request),
    .request_word  (request_word),
    .acknowledge   (acknowledge),
    .snapshot      (snapshot),
    .op_done       (op_done),
    .op_scalar     (op_scalar),
    .ldb_write     (ldb_write),
    .ldb_read      (ldb_read),
    .error_events  (error_events),
    .ldb_occupancy (ldb_occupancy),
    .gate_en       (gate_en),
    .iso_en        (iso_en)
  );

endmodule
