// AHB-Lite slave of the register block, on hclk. POLICY lives here and answers with no wait
// state. A read of a core-side register raises a level request with the word address held
// stable, waits for the core's acknowledge through a synchronizer and returns the core's
// snapshot. The request falls only once its acknowledge has been seen, and a new one rises only
// once the acknowledge has been seen low, so every read gets a snapshot taken for it.
module sauger_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        test_mode,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [9:0]  policy,
  output logic        request,
  output logic [3:0]  request_word,
  input  logic        acknowledge,
  input  logic        core_reset_n,
  input  logic [31:0] snapshot
);

  localparam logic [9:0] POLICY_RESET = 10'h13F;
  localparam logic [9:0] POLICY_BITS = 10'h33F;

  // Core state seen on hclk. Neither synchronizer is reset by hresetn, so after an hclk reset
  // they still show the core's true reset state and acknowledge.
  logic core_running;
  logic acknowledge_seen;

  sauger_sync #(
    .STAGES    (2),
    .HAS_RESET (1'b0)
  ) u_core_reset_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_reset_n),
    .q     (core_running)
  );

  sauger_sync #(
    .STAGES    (2),
    .HAS_RESET (1'b0)
  ) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // Address phase
  logic       transfer;
  logic       policy_select;
  logic       core_select;
  logic       data_policy;
  logic       data_core;
  logic       data_write;
  logic [3:0] data_word;
  logic       word_clk;

  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign policy_select = ahb_haddr[11:2] == 10'd0;
  assign core_select = ahb_haddr[11:6] == 6'd0 && (ahb_haddr[5:2] == 4'd1 || (ahb_haddr[5:2] >= 4'd4 && ahb_haddr[5:2] <= 4'd14));

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_policy <= 1'b0;
      data_core <= 1'b0;
      data_write <= 1'b0;
    end else if (ahb_hready) begin
      data_policy <= transfer && policy_select;
      data_core <= transfer && core_select;
      data_write <= ahb_hwrite;
    end
  end

  sauger_clock_gate u_word_gate (
    .clk         (hclk),
    .enable      (transfer),
    .test_enable (test_mode),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (transfer) begin
      data_word <= ahb_haddr[5:2];
    end
  end

  // Settling after an hclk reset
  // An hclk reset that sees the core in reset drops a request that the core may still answer,
  // since the core's half of the handshake has no reset. Its acknowledge can rise up to three
  // core_clk cycles after the drop and shows in acknowledge_seen two or three hclk cycles later.
  // We start no request for six hclk cycles after the reset, so that such an acknowledge is seen
  // before a new request could take it for its own, and the new request then waits for it to fall.
  logic [2:0] settle;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      settle <= 3'd6;
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  // Data phase of a core-side access
  logic core_pending;
  logic refuse;
  logic read_wait;
  logic start;
  logic complete;
  logic read_pending;
  logic error_second;
  logic read_done;
  logic hold_request;

  assign core_pending = data_core && !error_second && !read_done;
  assign refuse = core_pending && !core_running;
  assign read_wait = core_pending && core_running && !data_write;
  assign start = read_wait && !request && !acknowledge_seen && settle == 3'd0;
  assign complete = read_pending && request && acknowledge_seen && core_running;

  // An hclk reset keeps a request up until the core answers it. It drops the request at once only
  // while the core is in reset, which also clears an unknown request at power-up.
  assign hold_request = request && core_running && !acknowledge_seen;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request <= hold_request;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      read_pending <= 1'b0;
    end else if (start) begin
      read_pending <= 1'b1;
    end else if (complete || refuse) begin
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      error_second <= 1'b0;
      read_done <= 1'b0;
    end else begin
      error_second <= refuse;
      read_done <= complete;
    end
  end

  // Request address, held while the request is up
  logic request_clk;

  sauger_clock_gate u_request_gate (
    .clk         (hclk),
    .enable      (start),
    .test_enable (test_mode),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (start && hresetn) begin
      request_word <= data_word;
    end
  end

  // Copy of the snapshot
  logic        read_clk;
  logic [31:0] read_data;

  sauger_clock_gate u_read_gate (
    .clk         (hclk),
    .enable      (complete),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (complete) begin
      read_data <= snapshot;
    end
  end

  // POLICY
  logic policy_write;
  logic policy_clk;

  assign policy_write = data_policy && data_write;

  sauger_clock_gate u_policy_gate (
    .clk         (hclk),
    .enable      (policy_write || !hresetn),
    .test_enable (test_mode),
    .gated_clk   (policy_clk)
  );

  always_ff @(posedge policy_clk) begin
    if (!hresetn) begin
      policy <= POLICY_RESET;
    end else if (policy_write) begin
      policy <= ahb_hwdata[9:0] & POLICY_BITS;
    end
  end

  // Response
  assign ahb_hreadyout = !(refuse || read_wait);
  assign ahb_hresp = refuse || error_second;
  assign ahb_hrdata = (data_policy && !data_write) ? {22'h000000, policy} : (read_done ? read_data : 32'h0000_0000);

endmodule
