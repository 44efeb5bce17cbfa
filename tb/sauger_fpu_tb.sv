`timescale 1ns / 1ps

// Self-checking top-level testbench of sauger_fpu
module sauger_fpu_tb;

  import sauger_fp_ref::*;

  // Run settings
  string test_name = "";
  int    seed = 1;
  int    bypass_depth = 1;
  real   period_ns = 1.111;
  int    core_period_ps = 1111;
  int    core_high_ps = 555;
  int    core_low_ps = 556;

  localparam int HCLK_PERIOD_PS = 2500;
  localparam int HCLK_FIRST_RISE_PS = 1370;
  localparam int CORE_FIRST_RISE_PS = 1000;
  localparam int WATCHDOG_NS = 150000;

  localparam int FMA0 = 0;
  localparam int FMA1 = 1;
  localparam int ADD0 = 2;
  localparam int ADD1 = 3;
  localparam int OPERAND_A = 0;
  localparam int OPERAND_B = 1;
  localparam int OPERAND_C = 2;

  localparam logic [3:0] SRC_RF = 4'd0;
  localparam logic [3:0] SRC_LDB = 4'd1;
  localparam logic [3:0] SRC_LATE = 4'd2;
  localparam logic [3:0] SRC_STAGE1 = 4'd4;
  localparam logic [3:0] SRC_STAGE2 = 4'd8;

  localparam logic [2:0] OP_FMA = 3'd0;
  localparam logic [2:0] OP_FMS = 3'd1;
  localparam logic [2:0] OP_FNMA = 3'd2;
  localparam logic [2:0] OP_FNMS = 3'd3;
  localparam logic [2:0] OP_FMUL = 3'd4;
  localparam logic [2:0] OP_FMUL_RESERVED = 3'd5;
  localparam logic [2:0] OP_FADD = 3'd6;
  localparam logic [2:0] OP_FSUB = 3'd7;

  // Error kinds, numbered as their STATUS bits (the late error of FMA1 follows FMA0's)
  localparam int ERR_LATE_FMA0 = 0;
  localparam int ERR_SCALAR_FWD = 2;
  localparam int ERR_LDB_OVERWRITE = 3;
  localparam int ERR_LDB_READ = 4;
  localparam int ERR_LDB_LANE = 5;

  localparam logic [11:0] REG_POLICY = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_LDB_WRITES = 12'h030;
  localparam logic [11:0] REG_LDB_READS = 12'h034;
  localparam logic [11:0] REG_PROTOCOL_ERRORS = 12'h038;
  localparam logic [31:0] POLICY_DEFAULT = 32'h0000_013F;
  localparam logic [31:0] POLICY_BITS = 32'h0000_033F;
  localparam logic [31:0] POLICY_CNT_EN = 32'h0000_0100;
  localparam logic [31:0] POLICY_CNT_CLEAR = 32'h0000_0200;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  localparam logic [31:0] ONE = 32'h3F80_0000;

  function automatic logic [11:0] reg_ops(int pipe);
    return 12'h010 + 12'(8 * pipe);
  endfunction

  function automatic logic [11:0] reg_lanes(int pipe);
    return 12'h014 + 12'(8 * pipe);
  endfunction

  // Clocks
  logic core_clk = 1'b0;
  logic hclk = 1'b0;

  initial begin : core_clock
    #(CORE_FIRST_RISE_PS / 1000.0);
    forever begin
      core_clk = 1'b1;
      #(core_high_ps / 1000.0);
      core_clk = 1'b0;
      #(core_low_ps / 1000.0);
    end
  end

  initial begin : fabric_clock
    #(HCLK_FIRST_RISE_PS / 1000.0);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD_PS / 2000.0);
      hclk = 1'b0;
      #(HCLK_PERIOD_PS / 2000.0);
    end
  end

  // Design ports
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  wire  [8:0] scan_out;

  logic [3:0]             iss_valid = '0;
  logic [3:0][2:0]        iss_op = '0;
  logic [3:0][1:0]        iss_rm = '0;
  logic [3:0][5:0]        iss_tag = '0;
  logic [3:0]             iss_scalar = '0;
  logic [3:0][2:0][3:0]   iss_src = '0;
  logic [3:0][2:0][255:0] rf = '0;
  logic                   iss_ldb_valid = 1'b0;
  logic [5:0]             iss_ldb_entry = '0;
  logic                   iss_ldb_release = 1'b0;

  wire [3:0]        res_valid;
  wire [3:0][5:0]   res_tag;
  wire [3:0]        res_scalar;
  wire [3:0][255:0] res_data;
  wire [3:0][39:0]  res_flags;

  logic         ld_valid = 1'b0;
  wire          ld_ready;
  logic [5:0]   ld_entry = '0;
  logic [7:0]   ld_lanes = '0;
  logic [255:0] ld_data = '0;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = HTRANS_IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hready;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;

  // Another slave's wait state, as every slave sees it on hready
  logic other_slave_wait = 1'b0;
  assign ahb_hready = ahb_hreadyout & !other_slave_wait;

  sauger_fpu dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .iss_fma0_valid   (iss_valid[FMA0]),
    .iss_fma0_op      (iss_op[FMA0]),
    .iss_fma0_rm      (iss_rm[FMA0]),
    .iss_fma0_tag     (iss_tag[FMA0]),
    .iss_fma0_scalar  (iss_scalar[FMA0]),
    .iss_fma0_src_a   (iss_src[FMA0][OPERAND_A]),
    .iss_fma0_src_b   (iss_src[FMA0][OPERAND_B]),
    .iss_fma0_src_c   (iss_src[FMA0][OPERAND_C]),
    .iss_fma1_valid   (iss_valid[FMA1]),
    .iss_fma1_op      (iss_op[FMA1]),
    .iss_fma1_rm      (iss_rm[FMA1]),
    .iss_fma1_tag     (iss_tag[FMA1]),
    .iss_fma1_scalar  (iss_scalar[FMA1]),
    .iss_fma1_src_a   (iss_src[FMA1][OPERAND_A]),
    .iss_fma1_src_b   (iss_src[FMA1][OPERAND_B]),
    .iss_fma1_src_c   (iss_src[FMA1][OPERAND_C]),
    .iss_add0_valid   (iss_valid[ADD0]),
    .iss_add0_op      (iss_op[ADD0][0]),
    .iss_add0_rm      (iss_rm[ADD0]),
    .iss_add0_tag     (iss_tag[ADD0]),
    .iss_add0_scalar  (iss_scalar[ADD0]),
    .iss_add0_src_a   (iss_src[ADD0][OPERAND_A]),
    .iss_add0_src_b   (iss_src[ADD0][OPERAND_B]),
    .iss_add1_valid   (iss_valid[ADD1]),
    .iss_add1_op      (iss_op[ADD1][0]),
    .iss_add1_rm      (iss_rm[ADD1]),
    .iss_add1_tag     (iss_tag[ADD1]),
    .iss_add1_scalar  (iss_scalar[ADD1]),
    .iss_add1_src_a   (iss_src[ADD1][OPERAND_A]),
    .iss_add1_src_b   (iss_src[ADD1][OPERAND_B]),
    .iss_ldb_valid    (iss_ldb_valid),
    .iss_ldb_entry    (iss_ldb_entry),
    .iss_ldb_release  (iss_ldb_release),
    .rf_fma0_a        (rf[FMA0][OPERAND_A]),
    .rf_fma0_b        (rf[FMA0][OPERAND_B]),
    .rf_fma0_c        (rf[FMA0][OPERAND_C]),
    .rf_fma1_a        (rf[FMA1][OPERAND_A]),
    .rf_fma1_b        (rf[FMA1][OPERAND_B]),
    .rf_fma1_c        (rf[FMA1][OPERAND_C]),
    .rf_add0_a        (rf[ADD0][OPERAND_A]),
    .rf_add0_b        (rf[ADD0][OPERAND_B]),
    .rf_add1_a        (rf[ADD1][OPERAND_A]),
    .rf_add1_b        (rf[ADD1][OPERAND_B]),
    .res_fma0_valid   (res_valid[FMA0]),
    .res_fma0_tag     (res_tag[FMA0]),
    .res_fma0_scalar  (res_scalar[FMA0]),
    .res_fma0_data    (res_data[FMA0]),
    .res_fma0_flags   (res_flags[FMA0]),
    .res_fma1_valid   (res_valid[FMA1]),
    .res_fma1_tag     (res_tag[FMA1]),
    .res_fma1_scalar  (res_scalar[FMA1]),
    .res_fma1_data    (res_data[FMA1]),
    .res_fma1_flags   (res_flags[FMA1]),
    .res_add0_valid   (res_valid[ADD0]),
    .res_add0_tag     (res_tag[ADD0]),
    .res_add0_scalar  (res_scalar[ADD0]),
    .res_add0_data    (res_data[ADD0]),
    .res_add0_flags   (res_flags[ADD0]),
    .res_add1_valid   (res_valid[ADD1]),
    .res_add1_tag     (res_tag[ADD1]),
    .res_add1_scalar  (res_scalar[ADD1]),
    .res_add1_data    (res_data[ADD1]),
    .res_add1_flags   (res_flags[ADD1]),
    .ld_valid         (ld_valid),
    .ld_ready         (ld_ready),
    .ld_entry         (ld_entry),
    .ld_lanes         (ld_lanes),
    .ld_data          (ld_data),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp)
  );

  // The own script tests/bench/run_variants.sh builds the design at bypass depth 2 with this
  // define; the signoff bench never sets it.
`ifdef SAUGER_BYPASS_DEPTH
  defparam dut.BYPASS_DEPTH = `SAUGER_BYPASS_DEPTH;
`endif

  // Gate-enable checker, built only with the gate probes (the signoff extra bench)
  logic test_mode_run = 1'b0;
  logic run_end = 1'b0;

`ifdef SAUGER_GATE_CHECK
  sauger_gate_model u_gate_model (
    .core_clk      (core_clk),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ld_ready      (ld_ready),
    .iss_valid     (iss_valid),
    .iss_op        (iss_op),
    .iss_scalar    (iss_scalar),
    .iss_src_c     ({iss_src[FMA1][OPERAND_C], iss_src[FMA0][OPERAND_C]}),
    .iss_ldb_valid (iss_ldb_valid),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .test_run      (test_mode_run),
    .run_end       (run_end)
  );
`endif

  // Failure report
  logic failed = 1'b0;
  int   cycle = 0;

  task automatic fail(string message);
    if (!failed) begin
      $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $realtime);
    end
    failed = 1'b1;
    $finish;
  endtask

  initial begin : watchdog
    #(WATCHDOG_NS * 1.0);
    fail("watchdog: run did not finish");
  end

  // The time goes through a real variable, because a cast straight from $realtime drops the
  // fraction of a nanosecond in Verilator
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  // Small functions. The work is done in package classes, because Verilator expands every call of
  // a module task or function in place.
  function automatic int random_below(int limit);
    return operand_values::random_below(limit);
  endfunction

  function automatic logic [31:0] lane_of(logic [255:0] vector, int lane);
    return vector[32*lane +: 32];
  endfunction

  function automatic logic [255:0] splat(logic [31:0] value);
    return {8{value}};
  endfunction

  function automatic logic [31:0] random_float(int mix);
    return operand_values::random_float(mix);
  endfunction

  function automatic logic [255:0] random_vector(int mix);
    return operand_values::random_vector(mix);
  endfunction

  // Operands that an operation reads: bit 0 a, bit 1 b, bit 2 c
  function automatic logic [2:0] operand_use(int pipe, logic [2:0] op);
    if (pipe >= ADD0) begin
      return 3'b011;
    end
    case (op)
      OP_FMUL, OP_FMUL_RESERVED: return 3'b011;
      OP_FADD, OP_FSUB: return 3'b101;
      default: return 3'b111;
    endcase
  endfunction

  function automatic fp_result_t lane_operation(int pipe, logic [2:0] op, logic [1:0] rm,
                                                logic [31:0] a, logic [31:0] b, logic [31:0] c);
    return vector_arithmetic::lane_operation(pipe >= ADD0, op, rm, a, b, c);
  endfunction

  // Lane-by-lane result of one operation, as data and flags vectors
  task automatic vector_operation(input int pipe, input logic [2:0] op, input logic [1:0] rm,
                                  input logic [255:0] a, input logic [255:0] b,
                                  input logic [255:0] c, output logic [255:0] data,
                                  output logic [39:0] flags);
    vector_arithmetic::vector_operation(pipe >= ADD0, op, rm, a, b, c, data, flags);
  endtask

  // Stimulus of the current cycle

  typedef struct packed {
    logic             valid;
    logic [2:0]       op;
    logic [1:0]       rm;
    logic [5:0]       tag;
    logic             scalar;
    logic [2:0][3:0]  src;
    logic [2:0][255:0] operand;
  } issue_t;

  issue_t       stim [4];
  logic         stim_ldb_valid;
  logic [5:0]   stim_ldb_entry;
  logic         stim_ldb_release;
  logic         stim_ld_valid;
  logic [5:0]   stim_ld_entry;
  logic [7:0]   stim_ld_lanes;
  logic [255:0] stim_ld_data;
  logic         core_reset_level;
  logic         junk_fields;
  logic [5:0]   next_tag [4];

  task automatic clear_stim();
    for (int pipe = 0; pipe < 4; pipe++) begin
      stim[pipe] = '0;
    end
    stim_ldb_valid = 1'b0;
    stim_ldb_entry = '0;
    stim_ldb_release = 1'b0;
    stim_ld_valid = 1'b0;
    stim_ld_entry = '0;
    stim_ld_lanes = '0;
    stim_ld_data = '0;
  endtask

  // Idle issue fields carry noise in most runs, because the design must ignore them
  task automatic drive_pins();
    for (int pipe = 0; pipe < 4; pipe++) begin
      iss_valid[pipe] = stim[pipe].valid;
      if (stim[pipe].valid || !junk_fields) begin
        iss_op[pipe] = stim[pipe].op;
        iss_rm[pipe] = stim[pipe].rm;
        iss_tag[pipe] = stim[pipe].tag;
        iss_scalar[pipe] = stim[pipe].scalar;
        iss_src[pipe] = stim[pipe].src;
        rf[pipe] = stim[pipe].operand;
      end else begin
        iss_op[pipe] = 3'($urandom);
        iss_rm[pipe] = 2'($urandom);
        iss_tag[pipe] = 6'($urandom);
        iss_scalar[pipe] = 1'($urandom);
        iss_src[pipe] = 12'($urandom);
        rf[pipe] = {random_vector(MIX_WIDE), random_vector(MIX_WIDE), random_vector(MIX_WIDE)};
      end
    end
    iss_ldb_valid = stim_ldb_valid;
    iss_ldb_entry = (stim_ldb_valid || !junk_fields) ? stim_ldb_entry : 6'($urandom);
    iss_ldb_release = (stim_ldb_valid || !junk_fields) ? stim_ldb_release : 1'($urandom);
    ld_valid = stim_ld_valid;
    ld_entry = (stim_ld_valid || !junk_fields) ? stim_ld_entry : 6'($urandom);
    ld_lanes = (stim_ld_valid || !junk_fields) ? stim_ld_lanes : 8'($urandom);
    ld_data = (stim_ld_valid || !junk_fields) ? stim_ld_data : random_vector(MIX_WIDE);
    core_rst_n = core_reset_level;
  endtask

  // Cycle model. It predicts every output in every cycle from the stimulus alone, covering the
  // pipes, result buses, bypass, late forward, load-data buffer, counters and sticky bits.

  typedef struct packed {
    logic              valid;
    logic [2:0]        op;
    logic [1:0]        rm;
    logic [5:0]        tag;
    logic              scalar;
    logic              late;
    logic [2:0][255:0] operand;
  } flight_t;

  // Result buses as driven in the current cycle, and one cycle earlier
  logic [3:0][255:0] bus_data;
  logic [3:0][39:0]  bus_flags;
  logic [3:0][5:0]   bus_tag;
  logic [3:0]        bus_scalar;
  logic [3:0]        bus_valid;
  logic [3:0][255:0] bus_data_prev;
  logic [3:0]        bus_scalar_prev;

  // Operations in flight, by the cycle mod 8 at whose end they write the result register
  flight_t flight [4][8];

  // Accepted operations of the last four cycles, by cycle mod 4
  logic [3:0][3:0] history_valid;
  logic [3:0][3:0] history_long;
  logic [3:0][3:0] history_scalar;

  // Core reset synchronizer
  logic [2:0] sync_stages;
  int         sync_edges;
  logic       check_enable;

  // Load-data buffer
  logic [63:0][7:0]   ldb_valid;
  logic [63:0][255:0] ldb_data;
  logic [7:0]         capture_valid;
  logic [255:0]       capture_data;
  logic               capture_error;
  logic               release_pending;
  logic [5:0]         release_entry;

  // Register block
  logic [31:0] policy;
  logic [3:0][31:0] count_ops;
  logic [3:0][31:0] count_lanes;
  logic [31:0] count_ldb_writes;
  logic [31:0] count_ldb_reads;
  logic [5:0]  sticky;
  int          error_cycles;
  int          error_cycle_last;

  // Window for results per cycle
  int window_first;
  int window_last;
  int window_results;

  // With test_mode high the held bus values are not defined, so only results are compared, and
  // random operands take a bus only in a cycle in which it carries a result.
  logic results_only = 1'b0;
  logic fresh_sources = 1'b0;

  // After test_mode a stage-2 register keeps what it loaded last, which the open gates made the
  // bus of the cycle before, until its bus carries a result again
  logic [3:0][7:0] stage2_held = '0;

  // Named expectations, checked in their cycle
  int           expect_cycle [$];
  int           expect_pipe [$];
  logic [255:0] expect_data [$];
  logic [7:0]   expect_lanes [$];
  string        expect_name [$];

  // With +release_jitter the synchronizer may take a release one cycle late, as the interface
  // specification allows for a release close to the clock edge.
  logic release_jitter = 1'b0;
  logic model_was_ready = 1'b0;
  int   late_releases = 0;
  longint ready_rise_ps = 0;

  always @(posedge ld_ready) begin
    ready_rise_ps = now_ps();
  end

  function automatic logic model_ready();
    return sync_stages[2];
  endfunction

  function automatic logic counting();
    return policy[8] && !policy[9];
  endfunction

  function automatic int ldb_occupancy();
    int count = 0;
    for (int entry = 0; entry < 64; entry++) begin
      if (ldb_valid[entry] != 8'd0) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic clear_counters();
    count_ops = '0;
    count_lanes = '0;
    count_ldb_writes = '0;
    count_ldb_reads = '0;
    sticky = '0;
    error_cycles = 0;
    error_cycle_last = -100;
  endtask

  task automatic apply_core_reset();
    bus_data = '0;
    bus_flags = '0;
    bus_tag = '0;
    bus_scalar = '0;
    bus_valid = '0;
    bus_data_prev = '0;
    stage2_held = '0;
    bus_scalar_prev = '0;
    for (int pipe = 0; pipe < 4; pipe++) begin
      for (int slot = 0; slot < 8; slot++) begin
        flight[pipe][slot] = '0;
      end
    end
    history_valid = '0;
    history_long = '0;
    history_scalar = '0;
    ldb_valid = '0;
    capture_valid = '0;
    capture_data = '0;
    capture_error = 1'b0;
    release_pending = 1'b0;
    release_entry = '0;
    clear_counters();
  endtask

  task automatic model_init();
    apply_core_reset();
    ldb_data = '0;
    sync_stages = 3'b000;
    sync_edges = 0;
    check_enable = 1'b0;
    policy = POLICY_DEFAULT;
    window_first = -1;
    window_last = -1;
    window_results = 0;
    expect_cycle.delete();
    expect_pipe.delete();
    expect_data.delete();
    expect_lanes.delete();
    expect_name.delete();
    for (int pipe = 0; pipe < 4; pipe++) begin
      next_tag[pipe] = 6'(pipe * 16);
    end
    core_reset_level = 1'b0;
    junk_fields = 1'b1;
    clear_stim();
  endtask

  // A protocol error of one kind, belonging to the current cycle
  task automatic error_event(int kind);
    if (policy[9]) begin
      return;
    end
    sticky[kind] = 1'b1;
    if (policy[8] && error_cycle_last != cycle) begin
      error_cycles++;
      error_cycle_last = cycle;
    end
  endtask

  // Operand value of one source in this cycle
  task automatic resolve_operand(input int operand, input issue_t issue,
                                 output logic [255:0] value);
    logic [3:0] source;
    int bus;
    source = issue.src[operand];
    value = '0;
    if (source == SRC_RF) begin
      value = issue.operand[operand];
    end else if (source == SRC_LDB) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (capture_valid[lane]) begin
          value[32*lane +: 32] = capture_data[32*lane +: 32];
        end else if (!issue.scalar || lane == 0) begin
          error_event(ERR_LDB_LANE);
        end
      end
    end else if (source >= SRC_STAGE1 && source < SRC_STAGE2) begin
      bus = int'(source - SRC_STAGE1);
      value = bus_data[bus];
      if (!issue.scalar && bus_scalar[bus]) begin
        error_event(ERR_SCALAR_FWD);
      end
    end else if (source >= SRC_STAGE2 && source < 4'd12 && bypass_depth == 2) begin
      bus = int'(source - SRC_STAGE2);
      value = bus_data_prev[bus];
      if (!issue.scalar && bus_scalar_prev[bus]) begin
        error_event(ERR_SCALAR_FWD);
      end
    end
  endtask

  function automatic int issue_latency(int pipe, logic [2:0] op);
    int producer;
    producer = (cycle + 2) % 4;
    if (pipe >= ADD0) begin
      return 3;
    end
    if (op != OP_FADD && op != OP_FSUB) begin
      return 5;
    end
    return (history_valid[pipe][producer] && history_long[pipe][producer]) ? 5 : 3;
  endfunction

  // A late addend is valid for this operation in this cycle
  function automatic logic late_valid(int pipe, logic [2:0] op, logic scalar);
    int producer;
    producer = (cycle + 2) % 4;
    return pipe < ADD0 && operand_use(pipe, op)[2] && issue_latency(pipe, op) == 5
           && history_valid[pipe][producer] && history_long[pipe][producer]
           && (!history_scalar[pipe][producer] || scalar);
  endfunction

  task automatic accept_issue(input int pipe, output int latency);
    issue_t issue;
    flight_t operation;
    logic [2:0] used;
    logic [255:0] value;
    int slot;
    issue = stim[pipe];
    used = operand_use(pipe, issue.op);
    latency = issue_latency(pipe, issue.op);
    operation = '0;
    operation.valid = 1'b1;
    operation.op = issue.op;
    operation.rm = issue.rm;
    operation.tag = issue.tag;
    operation.scalar = issue.scalar;
    for (int operand = 0; operand < 3; operand++) begin
      if (used[operand]) begin
        resolve_operand(operand, issue, value);
        operation.operand[operand] = value;
      end
    end
    if (pipe < ADD0 && used[OPERAND_C] && issue.src[OPERAND_C] == SRC_LATE) begin
      operation.late = 1'b1;
      if (!late_valid(pipe, issue.op, issue.scalar)) begin
        error_event(ERR_LATE_FMA0 + pipe);
      end
    end
    slot = (cycle + latency) % 8;
    if (flight[pipe][slot].valid) begin
      fail($sformatf("bench model: two results meet on bus %0d", pipe));
    end
    flight[pipe][slot] = operation;
  endtask

  // Buffer state at the end of the current cycle. A read requested now is masked by the valid
  // bits of the next cycle, its issue cycle, and its release acts at the end of that cycle.
  task automatic buffer_edge(logic ready);
    logic request;
    logic conflict;
    request = ready && stim_ldb_valid;
    conflict = request && stim_ld_valid && stim_ld_entry == stim_ldb_entry;
    if (request && counting()) begin
      count_ldb_reads++;
    end

    // Transfer against the valid bits of this cycle, then the release, then the transfer's set
    if (ready && stim_ld_valid) begin
      if (counting()) begin
        count_ldb_writes++;
      end
      if ((ldb_valid[stim_ld_entry] & stim_ld_lanes) != 8'd0) begin
        error_event(ERR_LDB_OVERWRITE);
      end
    end
    if (release_pending) begin
      ldb_valid[release_entry] = 8'd0;
    end
    if (ready && stim_ld_valid) begin
      ldb_valid[stim_ld_entry] = ldb_valid[stim_ld_entry] | stim_ld_lanes;
      for (int lane = 0; lane < 8; lane++) begin
        if (stim_ld_lanes[lane]) begin
          ldb_data[stim_ld_entry][32*lane +: 32] = stim_ld_data[32*lane +: 32];
        end
      end
    end

    // Read data of the next cycle
    capture_valid = '0;
    capture_data = '0;
    capture_error = 1'b0;
    if (request) begin
      if (!conflict) begin
        capture_valid = ldb_valid[stim_ldb_entry];
      end
      capture_error = capture_valid == 8'd0;
      for (int lane = 0; lane < 8; lane++) begin
        if (capture_valid[lane]) begin
          capture_data[32*lane +: 32] = ldb_data[stim_ldb_entry][32*lane +: 32];
        end
      end
    end
    release_pending = request && stim_ldb_release;
    release_entry = stim_ldb_entry;
  endtask

  // State at the end of the current cycle
  task automatic model_edge();
    logic ready;
    logic [3:0][255:0] next_data;
    logic [3:0][39:0] next_flags;
    logic [3:0][5:0] next_tag_bus;
    logic [3:0] next_scalar;
    logic [3:0] next_valid;
    flight_t operation;
    fp_result_t result;
    int slot;
    int latency;

    ready = model_ready();

    // Read error of the read delivered in this cycle
    if (capture_error) begin
      error_event(ERR_LDB_READ);
    end
    next_data = bus_data;
    next_flags = bus_flags;
    next_tag_bus = bus_tag;
    next_scalar = bus_scalar;
    next_valid = '0;

    // Results written at the end of this cycle
    slot = cycle % 8;
    for (int pipe = 0; pipe < 4; pipe++) begin
      operation = flight[pipe][slot];
      if (operation.valid) begin
        for (int lane = 0; lane < 8; lane++) begin
          if (!operation.scalar || lane == 0) begin
            result = lane_operation(pipe, operation.op, operation.rm,
                                    lane_of(operation.operand[OPERAND_A], lane),
                                    lane_of(operation.operand[OPERAND_B], lane),
                                    lane_of(operation.operand[OPERAND_C], lane));
            next_data[pipe][32*lane +: 32] = result.value;
            next_flags[pipe][5*lane +: 5] = result.flags;
          end
        end
        next_valid[pipe] = 1'b1;
        next_tag_bus[pipe] = operation.tag;
        next_scalar[pipe] = operation.scalar;
        if (counting()) begin
          count_ops[pipe]++;
          count_lanes[pipe] += operation.scalar ? 32'd1 : 32'd8;
        end
        flight[pipe][slot] = '0;
      end
    end

    // Late addends, taken at E4 from the result register
    slot = (cycle + 1) % 8;
    for (int pipe = FMA0; pipe <= FMA1; pipe++) begin
      if (flight[pipe][slot].valid && flight[pipe][slot].late) begin
        flight[pipe][slot].operand[OPERAND_C] = bus_data[pipe];
      end
    end

    // Issue
    for (int pipe = 0; pipe < 4; pipe++) begin
      history_valid[pipe][cycle % 4] = 1'b0;
      history_long[pipe][cycle % 4] = 1'b0;
      history_scalar[pipe][cycle % 4] = 1'b0;
    end
    for (int pipe = 0; pipe < 4; pipe++) begin
      if (ready && stim[pipe].valid) begin
        accept_issue(pipe, latency);
        history_valid[pipe][cycle % 4] = 1'b1;
        history_long[pipe][cycle % 4] = latency == 5;
        history_scalar[pipe][cycle % 4] = stim[pipe].scalar;
      end
    end

    buffer_edge(ready);

    for (int bus = 0; bus < 4; bus++) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (stage2_held[bus][lane] && bus_valid[bus] && (lane == 0 || !bus_scalar[bus])) begin
          stage2_held[bus][lane] = 1'b0;
        end
        if (!stage2_held[bus][lane]) begin
          bus_data_prev[bus][32*lane +: 32] = bus_data[bus][32*lane +: 32];
        end
      end
    end
    bus_scalar_prev = bus_scalar;
    bus_data = next_data;
    bus_flags = next_flags;
    bus_tag = next_tag_bus;
    bus_scalar = next_scalar;
    bus_valid = next_valid;

    // The internal reset acts at the end of every cycle with ld_ready low
    if (sync_edges >= 3 && !ready) begin
      apply_core_reset();
      check_enable = 1'b1;
    end

    sync_stages = {sync_stages[1:0], core_reset_level};
    sync_edges++;
  endtask

  // Compare every output with the model
  task automatic check_outputs();
    int pipe;
    if (sync_edges >= 3 && ld_ready !== model_ready()) begin
      if (release_jitter && ld_ready === 1'b0 && model_ready() && !model_was_ready) begin
        sync_stages[2] = 1'b0;
        late_releases++;
      end else begin
        fail($sformatf("ld_ready expected %0b got %0b", model_ready(), ld_ready));
      end
    end
    model_was_ready = model_ready();
    if (!check_enable) begin
      return;
    end
    for (pipe = 0; pipe < 4; pipe++) begin
      if (res_valid[pipe] !== bus_valid[pipe]) begin
        fail($sformatf("pipe %0d valid expected %0b got %0b", pipe, bus_valid[pipe],
                       res_valid[pipe]));
      end
      if (results_only && !bus_valid[pipe]) begin
        continue;
      end
      if (res_tag[pipe] !== bus_tag[pipe]) begin
        fail($sformatf("pipe %0d tag expected %0d got %0d", pipe, bus_tag[pipe], res_tag[pipe]));
      end
      if (res_scalar[pipe] !== bus_scalar[pipe]) begin
        fail($sformatf("pipe %0d scalar expected %0b got %0b", pipe, bus_scalar[pipe],
                       res_scalar[pipe]));
      end
      for (int lane = 0; lane < 8; lane++) begin
        if (results_only && bus_scalar[pipe] && lane != 0) begin
          continue;
        end
        if (res_data[pipe][32*lane +: 32] !== bus_data[pipe][32*lane +: 32]) begin
          fail($sformatf("pipe %0d lane %0d data expected %08h got %08h (valid %0b tag %0d)",
                         pipe, lane, bus_data[pipe][32*lane +: 32], res_data[pipe][32*lane +: 32],
                         bus_valid[pipe], bus_tag[pipe]));
        end
        if (res_flags[pipe][5*lane +: 5] !== bus_flags[pipe][5*lane +: 5]) begin
          fail($sformatf("pipe %0d lane %0d flags expected %05b got %05b (data %08h tag %0d)",
                         pipe, lane, bus_flags[pipe][5*lane +: 5], res_flags[pipe][5*lane +: 5],
                         bus_data[pipe][32*lane +: 32], bus_tag[pipe]));
        end
      end
    end
    for (int slot = expect_cycle.size() - 1; slot >= 0; slot--) begin
      if (expect_cycle[slot] == cycle) begin
        pipe = expect_pipe[slot];
        if (res_valid[pipe] !== 1'b1) begin
          fail($sformatf("%s: no result on pipe %0d", expect_name[slot], pipe));
        end
        for (int lane = 0; lane < 8; lane++) begin
          if (expect_lanes[slot][lane]
              && res_data[pipe][32*lane +: 32] !== expect_data[slot][32*lane +: 32]) begin
            fail($sformatf("%s: pipe %0d lane %0d expected %08h got %08h", expect_name[slot],
                           pipe, lane, expect_data[slot][32*lane +: 32],
                           res_data[pipe][32*lane +: 32]));
          end
        end
        expect_cycle.delete(slot);
        expect_pipe.delete(slot);
        expect_data.delete(slot);
        expect_lanes.delete(slot);
        expect_name.delete(slot);
      end
    end
    if (window_first >= 0 && cycle >= window_first && cycle <= window_last) begin
      for (pipe = 0; pipe < 4; pipe++) begin
        window_results += int'(res_valid[pipe]);
      end
    end
  endtask

  task automatic expect_result(string name, int pipe, int at_cycle, logic [255:0] data,
                               logic [7:0] lanes);
    expect_cycle.push_back(at_cycle);
    expect_pipe.push_back(pipe);
    expect_data.push_back(data);
    expect_lanes.push_back(lanes);
    expect_name.push_back(name);
  endtask

  task automatic expectations_done();
    if (expect_cycle.size() != 0) begin
      fail($sformatf("%s: expected result never checked", expect_name[0]));
    end
  endtask

  // Core driver. At each falling edge it checks the outputs of the cycle, and a quarter period
  // later it drives the stimulus that the test has set for the cycle and advances the model.
  // It is the only caller of the model, so that the simulator expands the model once.
  int checked_cycle = -1;

  initial begin : core_driver
    @(negedge core_clk);
    forever begin
      check_outputs();
      checked_cycle = cycle;
      #(core_period_ps / 4000.0);
      if (traffic_on) begin
        traffic_fill();
      end
      drive_pins();
      model_edge();
      clear_stim();
      @(negedge core_clk);
      cycle++;
    end
  end

  // Commit the stimulus of this cycle and move to the middle of the next one
  task automatic step();
    int target;
    target = cycle + 1;
    wait (checked_cycle >= target);
  endtask

  task automatic steps(int count);
    repeat (count) step();
  endtask

  // Stimulus tasks

  task automatic issue(input int pipe, input logic [2:0] op, input logic [1:0] rm,
                       input logic scalar, input logic [3:0] src_a, input logic [3:0] src_b,
                       input logic [3:0] src_c, input logic [255:0] a, input logic [255:0] b,
                       input logic [255:0] c);
    stim[pipe].valid = 1'b1;
    stim[pipe].op = op;
    stim[pipe].rm = rm;
    stim[pipe].tag = next_tag[pipe];
    stim[pipe].scalar = scalar;
    stim[pipe].src[OPERAND_A] = src_a;
    stim[pipe].src[OPERAND_B] = src_b;
    stim[pipe].src[OPERAND_C] = src_c;
    stim[pipe].operand[OPERAND_A] = a;
    stim[pipe].operand[OPERAND_B] = b;
    stim[pipe].operand[OPERAND_C] = c;
    next_tag[pipe] = next_tag[pipe] + 6'd1;
  endtask

  task automatic load(logic [5:0] entry, logic [7:0] lanes, logic [255:0] data);
    stim_ld_valid = 1'b1;
    stim_ld_entry = entry;
    stim_ld_lanes = lanes;
    stim_ld_data = data;
  endtask

  task automatic buffer_read(logic [5:0] entry, logic release_entry);
    stim_ldb_valid = 1'b1;
    stim_ldb_entry = entry;
    stim_ldb_release = release_entry;
  endtask

  // Operation code drawn for an FMA pipe
  function automatic logic [2:0] random_fma_op();
    int pick;
    pick = random_below(100);
    if (pick < 45) return 3'(random_below(4));
    if (pick < 55) return OP_FMUL;
    if (pick < 60) return OP_FMUL_RESERVED;
    return (pick < 80) ? OP_FADD : OP_FSUB;
  endfunction

  // Source drawn for one used operand. With errors allowed, some choices break the rules.
  function automatic logic [3:0] random_source(int pipe, int operand, logic [2:0] op,
                                               logic scalar, int error_percent);
    int pick;
    int bus;
    logic breaking;
    breaking = random_below(100) < error_percent;
    pick = random_below(100);
    bus = random_below(4);
    if (pipe < ADD0 && operand == OPERAND_C && pick < 30
        && (breaking || late_valid(pipe, op, scalar))) begin
      return SRC_LATE;
    end
    if (pick < 50) begin
      return SRC_RF;
    end
    if (pick < 62) begin
      if (breaking || (scalar ? capture_valid[0] : capture_valid == 8'hFF)) begin
        return SRC_LDB;
      end
      return SRC_RF;
    end
    if (pick < 86) begin
      if (fresh_sources && !bus_valid[bus]) begin
        return SRC_RF;
      end
      if (breaking || scalar || !bus_scalar[bus]) begin
        return SRC_STAGE1 + 4'(bus);
      end
      return SRC_RF;
    end
    if (pick < 93) begin
      if (fresh_sources && bypass_depth == 2) begin
        return SRC_RF;
      end
      if (bypass_depth == 1 || breaking || scalar || !bus_scalar_prev[bus]) begin
        return SRC_STAGE2 + 4'(bus);
      end
      return SRC_RF;
    end
    case (random_below(6))
      0: return 4'd3;
      1: return 4'd12;
      2: return 4'd13;
      3: return 4'd14;
      4: return 4'd15;
      default: return (pipe < ADD0 && operand == OPERAND_C) ? 4'd3 : SRC_LATE;
    endcase
  endfunction

  task automatic random_issue(int pipe, int error_percent, int scalar_percent, int mix);
    logic [2:0] op;
    logic scalar;
    logic [2:0] used;
    logic [3:0] source [3];
    logic [255:0] value [3];
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    op = (pipe < ADD0) ? random_fma_op() : 3'(random_below(2));
    scalar = random_below(100) < scalar_percent;
    used = operand_use(pipe, op);
    for (int operand = 0; operand < 3; operand++) begin
      value[operand] = random_vector(mix);
      if (used[operand]) begin
        source[operand] = random_source(pipe, operand, op, scalar, error_percent);
      end else begin
        source[operand] = 4'($urandom);
      end
    end
    // Sums that cancel, exactly or nearly, exercise the close path
    if (pipe < ADD0 && used == 3'b111 && random_below(100) < 10) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (random_below(2) == 0) begin
          if (random_below(2) == 0) begin
            cancelling_operands::across_binade(1'(random_below(2)), 1'(random_below(2)),
                                               random_below(24), op, a, b, c);
          end else begin
            cancelling_operands::subnormal_product(random_below(23), random_below(4), op, a, b,
                                                   c);
          end
          value[OPERAND_A][32*lane +: 32] = a;
          value[OPERAND_B][32*lane +: 32] = b;
          value[OPERAND_C][32*lane +: 32] = c;
        end else begin
          value[OPERAND_C][32*lane +: 32] = cancelling_operands::addend(
              op, lane_of(value[OPERAND_A], lane), lane_of(value[OPERAND_B], lane),
              (random_below(2) == 0) ? 0 : cancelling_operands::random_offset());
        end
      end
    end
    if (used == 3'b101 && random_below(100) < 10) begin
      for (int lane = 0; lane < 8; lane++) begin
        value[OPERAND_C][32*lane +: 32] = cancelling_operands::add_partner(
            op[0], lane_of(value[OPERAND_A], lane),
            (random_below(2) == 0) ? 0 : cancelling_operands::random_offset());
      end
    end
    if (pipe >= ADD0 && random_below(100) < 10) begin
      for (int lane = 0; lane < 8; lane++) begin
        value[OPERAND_B][32*lane +: 32] = cancelling_operands::add_partner(
            op[0], lane_of(value[OPERAND_A], lane),
            (random_below(2) == 0) ? 0 : cancelling_operands::random_offset());
      end
    end
    issue(pipe, op, 2'(random_below(4)), scalar, source[0], source[1], source[2], value[0],
          value[1], value[2]);
    stim[pipe].tag = 6'($urandom);
  endtask

  // Random buffer traffic for one cycle. Without errors, writes go to free lanes, and reads go to
  // entries that hold data, are not written in the same cycle and are not released at its end.
  task automatic random_buffer(int read_percent, int write_percent, int error_percent);
    int entry;
    int start;
    logic [7:0] lanes;
    logic found;
    if (random_below(100) < write_percent) begin
      start = random_below(64);
      found = 1'b0;
      for (int offset = 0; offset < 64 && !found; offset++) begin
        entry = (start + offset) % 64;
        if (ldb_valid[entry] != 8'hFF || random_below(100) < error_percent) begin
          found = 1'b1;
        end
      end
      if (found) begin
        lanes = 8'($urandom);
        if (random_below(100) >= error_percent) begin
          lanes = lanes & ~ldb_valid[entry];
        end
        if (random_below(100) < 60) begin
          lanes = (random_below(100) < error_percent) ? 8'hFF : ~ldb_valid[entry];
        end
        load(6'(entry), lanes, random_vector(MIX_NORMAL));
      end
    end
    if (random_below(100) < read_percent) begin
      start = random_below(64);
      found = 1'b0;
      for (int offset = 0; offset < 64 && !found; offset++) begin
        entry = (start + offset) % 64;
        if ((ldb_valid[entry] != 8'd0 && !(stim_ld_valid && stim_ld_entry == 6'(entry))
             && !(release_pending && release_entry == 6'(entry)))
            || random_below(100) < error_percent) begin
          found = 1'b1;
        end
      end
      if (found) begin
        buffer_read(6'(entry), random_below(100) < 50);
      end
    end
  endtask

  // Random traffic that the core driver adds to whatever the test sets itself
  logic       traffic_on = 1'b0;
  logic [3:0] traffic_pipes = 4'hF;
  int         traffic_issue = 0;
  int         traffic_errors = 0;
  int         traffic_scalar = 0;
  int         traffic_read = 0;
  int         traffic_write = 0;

  task automatic traffic(int issue_percent, int error_percent, int scalar_percent,
                         int read_percent, int write_percent, logic [3:0] pipes);
    traffic_issue = issue_percent;
    traffic_errors = error_percent;
    traffic_scalar = scalar_percent;
    traffic_read = read_percent;
    traffic_write = write_percent;
    traffic_pipes = pipes;
    traffic_on = 1'b1;
  endtask

  task automatic traffic_off();
    traffic_on = 1'b0;
  endtask

  task automatic traffic_fill();
    for (int pipe = 0; pipe < 4; pipe++) begin
      if (traffic_pipes[pipe] && !stim[pipe].valid && random_below(100) < traffic_issue) begin
        random_issue(pipe, traffic_errors, traffic_scalar,
                     (random_below(100) < 70) ? MIX_NORMAL : MIX_WIDE);
      end
    end
    if (!stim_ldb_valid && !stim_ld_valid) begin
      random_buffer(traffic_read, traffic_write, traffic_errors);
    end
  endtask

  // AHB-Lite master

  // Drive at the falling edge of hclk and sample 50 ps before the rising edge
  task automatic hclk_sample_point();
    #((HCLK_PERIOD_PS / 2 - 50) / 1000.0);
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(negedge hclk);
  endtask

  // One transfer. Returns the read data, the response, the number of data-phase cycles with
  // hreadyout low, and whether hresetn cut the transfer off.
  task automatic ahb_transfer(input logic write, input logic [11:0] address,
                              input logic [31:0] write_data, input logic [1:0] trans,
                              output logic [31:0] read_data, output logic error,
                              output int waits, output logic abandoned);
    logic error_first;
    read_data = '0;
    error = 1'b0;
    waits = 0;
    abandoned = 1'b0;
    error_first = 1'b0;

    // Address phase
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = trans;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hwdata = 32'($urandom);
    hclk_sample_point();
    if (!hresetn) begin
      abandoned = 1'b1;
      ahb_hsel = 1'b0;
      ahb_htrans = HTRANS_IDLE;
      return;
    end
    if (ahb_hready !== 1'b1) begin
      fail($sformatf("AHB: hready low in the address phase of %03h", address));
    end

    // Data phase
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_haddr = 12'($urandom);
    ahb_hwrite = 1'($urandom);
    ahb_hwdata = write_data;
    forever begin
      hclk_sample_point();
      if (!hresetn) begin
        abandoned = 1'b1;
        break;
      end
      if (ahb_hreadyout === 1'b1) begin
        if (ahb_hresp === 1'b1 && !error_first) begin
          fail($sformatf("AHB: ERROR on %03h without its first cycle", address));
        end
        if (ahb_hresp !== 1'b1 && error_first) begin
          fail($sformatf("AHB: ERROR on %03h not held for its second cycle", address));
        end
        error = ahb_hresp;
        read_data = ahb_hrdata;
        break;
      end
      if (ahb_hreadyout !== 1'b0 || ahb_hresp === 1'bx) begin
        fail($sformatf("AHB: unknown response on %03h", address));
      end
      if (error_first && ahb_hresp !== 1'b1) begin
        fail($sformatf("AHB: ERROR on %03h dropped before its second cycle", address));
      end
      error_first = ahb_hresp;
      waits++;
      if (waits > 200) begin
        fail($sformatf("AHB: transfer to %03h never completes", address));
      end
      @(negedge hclk);
    end
  endtask

  // Expected value of a register from the model
  function automatic logic [31:0] expected_register(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word == REG_POLICY) return policy;
    if (word == REG_STATUS) begin
      return {6'd0, policy[9:0], 1'b0, 7'(ldb_occupancy()), 2'd0, sticky};
    end
    for (int pipe = 0; pipe < 4; pipe++) begin
      if (word == reg_ops(pipe)) return count_ops[pipe];
      if (word == reg_lanes(pipe)) return count_lanes[pipe];
    end
    if (word == REG_LDB_WRITES) return count_ldb_writes;
    if (word == REG_LDB_READS) return count_ldb_reads;
    if (word == REG_PROTOCOL_ERRORS) return 32'(error_cycles);
    return 32'd0;
  endfunction

  // Judge a completed read against the model
  task automatic judge_register(logic [11:0] address, string name, logic [31:0] value,
                                logic error, int waits);
    logic [31:0] expected;
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    expected = expected_register(address);
    if (error) begin
      fail($sformatf("%s: read of %03h gave ERROR", name, address));
    end
    if (word == REG_POLICY && waits != 0) begin
      fail($sformatf("%s: POLICY read took %0d wait states", name, waits));
    end
    if (value !== expected) begin
      fail($sformatf("%s: register %03h expected %08h got %08h", name, address, expected, value));
    end
  endtask

  // The master process runs one request at a time for any test thread: a plain transfer, a read
  // checked against the model, a POLICY write that the model follows, or a transfer with an
  // expected response
  localparam int REQUEST_TRANSFER = 0;
  localparam int REQUEST_CHECK = 1;
  localparam int REQUEST_POLICY = 2;
  localparam int REQUEST_EXPECT = 3;

  logic        ahb_request = 1'b0;
  int          request_kind = REQUEST_TRANSFER;
  string       request_name = "";
  logic        request_write = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [1:0]  request_trans = HTRANS_IDLE;
  logic        request_error = 1'b0;
  int          request_waits = -1;
  logic [31:0] response_data = '0;
  logic        response_error = 1'b0;
  int          response_waits = 0;
  logic        response_abandoned = 1'b0;

  initial begin : ahb_master
    forever begin
      wait (ahb_request);
      ahb_transfer(request_write, request_address, request_data, request_trans, response_data,
                   response_error, response_waits, response_abandoned);
      if (request_kind != REQUEST_TRANSFER && response_abandoned) begin
        fail($sformatf("%s: transfer to %03h abandoned", request_name, request_address));
      end
      case (request_kind)
        REQUEST_CHECK: begin
          judge_register(request_address, request_name, response_data, response_error,
                         response_waits);
        end
        REQUEST_POLICY: begin
          if (response_error || response_waits != 0) begin
            fail($sformatf("POLICY write: error %0b, %0d wait states", response_error,
                           response_waits));
          end
          policy = request_data & POLICY_BITS;
          if (request_data[9]) begin
            clear_counters();
          end
        end
        REQUEST_EXPECT: begin
          if (response_error !== request_error) begin
            fail($sformatf("%s: response %0b expected %0b", request_name, response_error,
                           request_error));
          end
          if (request_waits >= 0 && response_waits != request_waits) begin
            fail($sformatf("%s: %0d wait states, expected %0d", request_name, response_waits,
                           request_waits));
          end
          if (!request_write && !response_error
              && response_data !== expected_register(request_address)) begin
            fail($sformatf("%s: read %08h expected %08h", request_name, response_data,
                           expected_register(request_address)));
          end
        end
        default: begin
        end
      endcase
      ahb_request = 1'b0;
    end
  end

  task automatic ahb_submit(int kind, string name, logic write, logic [11:0] address,
                            logic [31:0] write_data, logic [1:0] trans, logic expect_error,
                            int expect_waits);
    wait (!ahb_request);
    request_error = expect_error;
    request_waits = expect_waits;
    request_kind = kind;
    request_name = name;
    request_write = write;
    request_address = address;
    request_data = write_data;
    request_trans = trans;
    ahb_request = 1'b1;
    wait (!ahb_request);

    // Back to the middle of a core cycle, where stimulus is set
    step();
  endtask

  task automatic ahb_access(input logic write, input logic [11:0] address,
                            input logic [31:0] write_data, input logic [1:0] trans,
                            output logic [31:0] read_data, output logic error, output int waits,
                            output logic abandoned);
    ahb_submit(REQUEST_TRANSFER, "", write, address, write_data, trans, 1'b0, -1);
    read_data = response_data;
    error = response_error;
    waits = response_waits;
    abandoned = response_abandoned;
  endtask

  task automatic check_register(logic [11:0] address, string name);
    ahb_submit(REQUEST_CHECK, name, 1'b0, address, 32'd0, HTRANS_NONSEQ, 1'b0, -1);
  endtask

  // The core copy follows within three core cycles
  task automatic write_policy(logic [31:0] value);
    ahb_submit(REQUEST_POLICY, "POLICY write", 1'b1, REG_POLICY, value, HTRANS_NONSEQ, 1'b0, 0);
    steps(4);
  endtask

  task automatic expect_ahb(string name, logic write, logic [11:0] address, logic [31:0] data,
                            logic expect_error, int expect_waits);
    ahb_submit(REQUEST_EXPECT, name, write, address, data, HTRANS_NONSEQ, expect_error,
               expect_waits);
  endtask

  // Every register against the model, with the core drained
  task automatic audit_registers(string name);
    steps(10);
    for (logic [11:0] address = 12'h000; address <= 12'h03C; address += 12'h004) begin
      check_register(address, name);
    end
  endtask

  // Sticky bits and counted cycles since the last clear, then clear them
  task automatic check_errors(string name, logic [5:0] bits, int cycles);
    steps(10);
    if (sticky != bits) begin
      fail($sformatf("bench model: %s predicts sticky bits %06b, case expects %06b", name,
                     sticky, bits));
    end
    if (error_cycles != cycles) begin
      fail($sformatf("bench model: %s predicts %0d error cycles, case expects %0d", name,
                     error_cycles, cycles));
    end
    check_register(REG_STATUS, name);
    check_register(REG_PROTOCOL_ERRORS, name);
    write_policy(policy | POLICY_CNT_CLEAR);
    write_policy(policy & ~POLICY_CNT_CLEAR);
  endtask

  // Resets

  task automatic wait_ready();
    int limit;
    limit = 0;
    while (!ld_ready) begin
      step();
      limit++;
      if (limit > 8) begin
        fail("ld_ready never rises");
      end
    end
  endtask

  task automatic start_up();
    core_reset_level = 1'b0;
    hresetn = 1'b0;
    @(negedge core_clk);
    fork
      begin
        repeat (4) @(negedge hclk);
        hresetn = 1'b1;
      end
      begin
        steps(8);
        core_reset_level = 1'b1;
        step();
        wait_ready();
      end
    join
    policy = POLICY_DEFAULT;
  endtask

  task automatic hclk_reset_pulse(int length);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (length) @(negedge hclk);
    hresetn = 1'b1;
    policy = POLICY_DEFAULT;
  endtask

  // Directed run

  localparam int VECTOR_SLOTS = 8192;
  logic [143:0] vectors [VECTOR_SLOTS];
  int vector_count;

  logic [143:0] file_vectors [VECTOR_SLOTS];

  task automatic load_vector_file(string path);
    int count;
    for (int index = 0; index < VECTOR_SLOTS; index++) begin
      file_vectors[index] = {144{1'b1}};
    end
    $readmemh(path, file_vectors);
    count = 0;
    while (count < VECTOR_SLOTS && file_vectors[count][143:140] != 4'hF) begin
      if (vector_count >= VECTOR_SLOTS) begin
        fail("bench: too many FP vectors");
      end
      vectors[vector_count] = file_vectors[count];
      vector_count++;
      count++;
    end
    if (count == 0) begin
      fail($sformatf("no FP vectors read from %s", path));
    end
    $display("read %0d FP vectors from %s", count, path);
  endtask

  // Reference arithmetic against the vector files
  task automatic check_reference_model();
    fp_result_t result;
    logic [143:0] vector;
    for (int index = 0; index < vector_count; index++) begin
      vector = vectors[index];
      result = lane_arithmetic::fma_pipe_op(vector[142:140], vector[137:136], vector[135:104],
                                            vector[103:72], vector[71:40]);
      if (result.value !== vector[39:8] || result.flags !== vector[4:0]
          || vector[7:5] != 3'd0) begin
        fail($sformatf({"reference model: vector %0d op %0d rm %0d a %08h b %08h c %08h ",
                        "expected %08h/%02h got %08h/%02h"}, index, vector[142:140],
                       vector[137:136], vector[135:104], vector[103:72], vector[71:40],
                       vector[39:8], vector[7:0], result.value, result.flags));
        return;
      end
    end
    $display("reference model agrees with %0d vectors", vector_count);
  endtask

  // Every vector through the pipes, eight per operation, in a shuffled mix of operations
  task automatic run_vectors();
    int bucket [32][$];
    int fma_groups [$];
    int add_groups [$];
    int group_member [$];
    int group_count;
    int fma_next;
    int add_next;
    int swap;
    int other;
    logic [143:0] vector;
    logic [255:0] operand [3];
    int member;

    for (int index = 0; index < vector_count; index++) begin
      bucket[{27'd0, vectors[index][142:140], vectors[index][137:136]}].push_back(index);
    end

    // Groups of eight vectors that share an operation and rounding mode
    group_count = 0;
    for (int key = 0; key < 32; key++) begin
      for (int start = 0; start < bucket[key].size(); start += 8) begin
        for (int lane = 0; lane < 8; lane++) begin
          group_member.push_back(bucket[key][(start + lane) % bucket[key].size()]);
        end
        fma_groups.push_back(group_count);
        if (key >= 24) begin
          add_groups.push_back(group_count);
        end
        group_count++;
      end
    end
    for (int index = fma_groups.size() - 1; index > 0; index--) begin
      other = random_below(index + 1);
      swap = fma_groups[index];
      fma_groups[index] = fma_groups[other];
      fma_groups[other] = swap;
    end

    fma_next = 0;
    add_next = 0;
    while (fma_next < fma_groups.size() || add_next < add_groups.size()) begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        if (pipe < ADD0 && fma_next < fma_groups.size()) begin
          member = fma_groups[fma_next] * 8;
          fma_next++;
        end else if (pipe >= ADD0 && add_next < add_groups.size()) begin
          member = add_groups[add_next] * 8;
          add_next++;
        end else begin
          continue;
        end
        for (int lane = 0; lane < 8; lane++) begin
          vector = vectors[group_member[member + lane]];
          operand[OPERAND_A][32*lane +: 32] = vector[135:104];
          operand[OPERAND_B][32*lane +: 32] = (pipe < ADD0) ? vector[103:72] : vector[71:40];
          operand[OPERAND_C][32*lane +: 32] = vector[71:40];
        end
        vector = vectors[group_member[member]];
        issue(pipe, (pipe < ADD0) ? vector[142:140] : {2'b00, vector[140]}, vector[137:136],
              1'b0, SRC_RF, SRC_RF, SRC_RF, operand[OPERAND_A], operand[OPERAND_B],
              operand[OPERAND_C]);
      end
      step();
    end
    steps(8);
  endtask

  // Bypass stage 1 of every bus into every operand
  task automatic directed_bypass();
    int operand_number;
    logic [3:0] source [3];
    for (int round = 0; round < 48; round++) begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        for (int operand = 0; operand < 3; operand++) begin
          operand_number = pipe * 3 + operand;
          source[operand] = (round < 8 || (round + operand_number) % 5 == 0)
                            ? SRC_RF : SRC_STAGE1 + 4'((round + operand_number) % 4);
          if (bypass_depth == 2 && round >= 8 && (round + operand_number) % 3 == 1) begin
            source[operand] = SRC_STAGE2 + 4'((round + 2 * operand_number) % 4);
          end
        end
        issue(pipe, (pipe < ADD0) ? 3'(round % 4) : 3'(round % 2), 2'(round % 4), 1'b0,
              source[0], source[1], source[2], random_vector(MIX_NORMAL),
              random_vector(MIX_FACTOR), random_vector(MIX_NORMAL));
      end
      step();
    end
    steps(8);
  endtask

  // Stage-2 codes at depth 1 and every reserved code read +0
  task automatic directed_reserved_sources();
    logic [3:0] codes [10] = '{4'd2, 4'd3, 4'd8, 4'd9, 4'd10, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15};
    logic [255:0] value;
    logic [255:0] other;
    logic [3:0] code;
    logic [3:0] source [3];
    logic reads_zero;
    for (int index = 0; index < 10; index++) begin
      code = codes[index];
      for (int operand = 0; operand < 3; operand++) begin
        for (int pipe = 0; pipe < 4; pipe++) begin
          if (pipe >= ADD0 && operand == OPERAND_C) begin
            continue;
          end
          if (pipe < ADD0 && operand == OPERAND_C && code == SRC_LATE) begin
            continue;
          end
          reads_zero = !(code >= SRC_STAGE2 && code < 4'd12 && bypass_depth == 2);
          value = random_vector(MIX_NORMAL);
          other = random_vector(MIX_NORMAL);
          source = '{SRC_RF, SRC_RF, SRC_RF};
          source[operand] = code;
          if (pipe < ADD0) begin
            // a*b + c with the tested operand at +0 leaves c, or a*1 for c
            issue(pipe, OP_FMA, RM_RNE, 1'b0, source[0], source[1], source[2],
                  (operand == OPERAND_C) ? value : other,
                  (operand == OPERAND_C) ? splat(ONE) : other, value);
            if (reads_zero) begin
              expect_result($sformatf("reserved source code %0d on operand %0d of pipe %0d",
                                      code, operand, pipe), pipe, cycle + 6, value, 8'hFF);
            end
          end else begin
            issue(pipe, 3'd0, RM_RNE, 1'b0, source[0], source[1], 4'd0, value, value, 0);
            if (reads_zero) begin
              expect_result($sformatf("reserved source code %0d on operand %0d of pipe %0d",
                                      code, operand, pipe), pipe, cycle + 4, value, 8'hFF);
            end
          end
        end
        step();
      end
    end
    steps(8);
    expectations_done();
  endtask

  // Scalar results keep lanes 1 to 7 of the bus
  task automatic directed_scalar_lanes();
    logic [255:0] a;
    logic [255:0] b;
    logic [255:0] c;
    logic [255:0] vector_data [4];
    logic [39:0] vector_flags [4];
    logic [255:0] scalar_data;
    logic [39:0] scalar_flags;
    int start;
    start = cycle;
    for (int pipe = 0; pipe < 4; pipe++) begin
      a = random_vector(MIX_NORMAL);
      b = random_vector(MIX_NORMAL);
      c = random_vector(MIX_NORMAL);
      issue(pipe, (pipe < ADD0) ? OP_FMA : 3'd0, RM_RNE, 1'b0, SRC_RF, SRC_RF, SRC_RF, a, b, c);
      vector_operation(pipe, (pipe < ADD0) ? OP_FMA : 3'd0, RM_RNE, a, b, c, vector_data[pipe],
                       vector_flags[pipe]);
    end
    step();
    for (int pipe = 0; pipe < 4; pipe++) begin
      a = random_vector(MIX_NORMAL);
      b = random_vector(MIX_NORMAL);
      c = random_vector(MIX_NORMAL);
      issue(pipe, (pipe < ADD0) ? OP_FMS : 3'd1, RM_RUP, 1'b1, SRC_RF, SRC_RF, SRC_RF, a, b, c);
      vector_operation(pipe, (pipe < ADD0) ? OP_FMS : 3'd1, RM_RUP, a, b, c, scalar_data,
                       scalar_flags);
      scalar_data[255:32] = vector_data[pipe][255:32];
      expect_result($sformatf("scalar result keeps lanes 1 to 7 on pipe %0d", pipe), pipe,
                    cycle + ((pipe < ADD0) ? 6 : 4), scalar_data, 8'hFF);
    end
    step();
    steps(6);
    // Flags of lanes 1 to 7 hold as well
    for (int pipe = 0; pipe < 4; pipe++) begin
      if (res_flags[pipe][39:5] !== vector_flags[pipe][39:5]) begin
        fail($sformatf("scalar result keeps flags of lanes 1 to 7 on pipe %0d: expected %h got %h",
                       pipe, vector_flags[pipe][39:5], res_flags[pipe][39:5]));
      end
    end
    expectations_done();
  endtask

  // An exact zero product keeps the sign of a xor b in every rounding mode
  task automatic directed_fmul_zero();
    logic [255:0] a;
    logic [255:0] b;
    logic [255:0] expected;
    logic [31:0] other;
    for (int rm = 0; rm < 4; rm++) begin
      for (int lane = 0; lane < 8; lane++) begin
        other = random_float(MIX_NORMAL);
        a[32*lane +: 32] = {lane[0], (lane < 4) ? 31'd0 : other[30:0]};
        b[32*lane +: 32] = {lane[1], (lane == 2 || lane == 3) ? other[30:0] : 31'd0};
        expected[32*lane +: 32] = {lane[0] ^ lane[1], 31'd0};
      end
      issue(FMA0, OP_FMUL, 2'(rm), 1'b0, SRC_RF, SRC_RF, SRC_RF, a, b, random_vector(MIX_WIDE));
      issue(FMA1, OP_FMUL_RESERVED, 2'(rm), 1'b0, SRC_RF, SRC_RF, SRC_RF, b, a,
            random_vector(MIX_WIDE));
      expect_result($sformatf("FMUL zero product sign in rounding mode %0d", rm), FMA0, cycle + 6,
                    expected, 8'hFF);
      expect_result($sformatf("code 5 zero product sign in rounding mode %0d", rm), FMA1,
                    cycle + 6, expected, 8'hFF);
      step();
    end
    steps(8);
    expectations_done();
  endtask

  // Sums that nearly cancel, with the exact result's leading one at every position below the
  // operands' own, in every lane
  task automatic directed_cancellation();
    int key_family [$];
    int key_larger [$];
    int key_shift [$];
    int key_position [$];
    int next;
    int add_case;
    logic [2:0] op;
    logic [255:0] operand [3];
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;

    // Low residuals by family, sign, m and r, upper residuals by offset size (family 2), addends
    // across a power of two by the fraction sizes of a and b and the distance (family 3), and
    // products of a subnormal factor by its leading zeros and the addend's offset (family 4)
    for (int family = 0; family < 2; family++) begin
      for (int larger = 0; larger < 2; larger++) begin
        for (int m = 2; m <= 23; m++) begin
          for (int r = 0; r < m; r++) begin
            key_family.push_back(family);
            key_larger.push_back(larger);
            key_shift.push_back(m);
            key_position.push_back(r);
          end
        end
      end
    end
    for (int size = 0; size < 24; size++) begin
      for (int sign = 0; sign < 4; sign++) begin
        key_family.push_back(2);
        key_larger.push_back(sign % 2);
        key_shift.push_back(size);
        key_position.push_back(0);
      end
      for (int sizes = 0; sizes < 8; sizes++) begin
        key_family.push_back(3);
        key_larger.push_back(sizes % 2);
        key_shift.push_back(size);
        key_position.push_back((sizes / 2) % 2);
      end
    end
    for (int zeros = 0; zeros < 23; zeros++) begin
      for (int kind = 0; kind < 8; kind++) begin
        key_family.push_back(4);
        key_larger.push_back(0);
        key_shift.push_back(zeros);
        key_position.push_back(kind % 4);
      end
    end

    next = 0;
    add_case = 0;
    while (next < key_family.size()) begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        if (pipe < ADD0 && add_case % 5 != 4 && next < key_family.size()) begin
          op = 3'(random_below(4));
          for (int lane = 0; lane < 8; lane++) begin
            if (key_family[next] < 2) begin
              cancelling_operands::low_residual(key_family[next], key_larger[next] == 1,
                                                key_shift[next], key_position[next], op, a, b,
                                                c);
            end else if (key_family[next] == 4) begin
              cancelling_operands::subnormal_product(key_shift[next], key_position[next], op, a,
                                                     b, c);
            end else if (key_family[next] == 3) begin
              cancelling_operands::across_binade(key_larger[next] == 1, key_position[next] == 1,
                                                 key_shift[next], op, a, b, c);
            end else begin
              a = random_float(MIX_NORMAL);
              b = random_float(MIX_FACTOR);
              c = cancelling_operands::addend(op, a, b,
                                              ((1 << key_shift[next])
                                               + random_below(1 << key_shift[next]))
                                              * (key_larger[next] == 1 ? 1 : -1));
            end
            operand[OPERAND_A][32*lane +: 32] = a;
            operand[OPERAND_B][32*lane +: 32] = b;
            operand[OPERAND_C][32*lane +: 32] = c;
          end
          next++;
        end else begin
          op = (pipe < ADD0) ? OP_FADD + 3'(random_below(2)) : 3'(random_below(2));
          for (int lane = 0; lane < 8; lane++) begin
            a = random_float(MIX_NORMAL);
            // Fractions near the ends of a binade make the partner cross into the next one
            case (random_below(4))
              0: a[22:0] = 23'(random_below(64));
              1: a[22:0] = ~23'(random_below(64));
              default: begin
              end
            endcase
            b = cancelling_operands::add_partner(op[0], a, cancelling_operands::random_offset());
            operand[OPERAND_A][32*lane +: 32] = a;
            operand[OPERAND_B][32*lane +: 32] = b;
            operand[OPERAND_C][32*lane +: 32] = b;
          end
        end
        issue(pipe, op, 2'(random_below(4)), 1'b0, SRC_RF, SRC_RF, SRC_RF, operand[OPERAND_A],
              operand[OPERAND_B], operand[OPERAND_C]);
      end
      add_case++;
      step();
    end
    steps(8);
  endtask

  // Dependent accumulation chains at spacing 2 through the late forward, two per pipe
  task automatic directed_late_chains();
    logic [255:0] accumulator [2][2];
    logic [255:0] a;
    logic [255:0] b;
    logic [255:0] c;
    logic [39:0] flags;
    logic [2:0] op;
    int chain;
    for (int step_number = 0; step_number < 24; step_number++) begin
      chain = step_number % 2;
      for (int pipe = FMA0; pipe <= FMA1; pipe++) begin
        a = random_vector(MIX_FACTOR);
        b = random_vector(MIX_FACTOR);
        op = 3'(random_below(4));
        if (step_number < 2) begin
          c = random_vector(MIX_NORMAL);
          issue(pipe, op, 2'(pipe * 2), 1'b0, SRC_RF, SRC_RF, SRC_RF, a, b, c);
        end else begin
          c = accumulator[pipe][chain];
          issue(pipe, op, 2'(pipe * 2), 1'b0, SRC_RF, SRC_RF, SRC_LATE, a, b,
                random_vector(MIX_WIDE));
        end
        vector_operation(pipe, op, 2'(pipe * 2), a, b, c, accumulator[pipe][chain], flags);
        expect_result($sformatf("late-forward chain %0d step %0d on pipe %0d", chain,
                                step_number / 2, pipe), pipe, cycle + 6,
                      accumulator[pipe][chain], 8'hFF);
      end
      step();
    end
    steps(8);
    expectations_done();
  endtask

  // FMA-pipe adds take latency 5 when the operation two cycles earlier has latency 5
  task automatic directed_add_slot();
    logic [2:0] pattern [10] = '{OP_FMUL, OP_FADD, OP_FADD, OP_FSUB, OP_FADD, OP_FMA, OP_FADD,
                                  OP_FADD, OP_FSUB, OP_FADD};
    int latency [10] = '{5, 3, 5, 3, 5, 5, 5, 5, 5, 5};
    logic [255:0] a;
    logic [255:0] b;
    logic [255:0] c;
    logic [255:0] data;
    logic [39:0] flags;
    steps(8);
    for (int index = 0; index < 10; index++) begin
      for (int pipe = FMA0; pipe <= FMA1; pipe++) begin
        a = random_vector(MIX_NORMAL);
        b = random_vector(MIX_NORMAL);
        c = random_vector(MIX_NORMAL);
        issue(pipe, pattern[index], RM_RNE, 1'b0, SRC_RF, SRC_RF, SRC_RF, a, b, c);
        vector_operation(pipe, pattern[index], RM_RNE, a, b, c, data, flags);
        expect_result($sformatf("add slot rule: operation %0d of the pattern, latency %0d", index,
                                latency[index]), pipe, cycle + latency[index] + 1, data, 8'hFF);
      end
      step();
    end
    steps(8);
    expectations_done();

    // Mixed multiply and add streams at full rate
    traffic(100, 0, 0, 0, 0, 4'b0011);
    steps(160);
    traffic_off();
    steps(8);
  endtask

  task automatic test_directed();
    vector_count = 0;
    load_vector_file("tests/cases/fp_directed.hex");
    load_vector_file("tests/cases/fp_random.hex");
    check_reference_model();
    start_up();
    run_vectors();
    directed_bypass();
    directed_reserved_sources();
    directed_scalar_lanes();
    directed_fmul_zero();
    directed_cancellation();
    directed_late_chains();
    directed_add_slot();
    audit_registers("directed run counters");
  endtask

  // Workload, idle and scalar runs

  task automatic print_window(int first, int last);
    $display("FIGURE window_start_ns %0.3f",
             (CORE_FIRST_RISE_PS + real'(first) * core_period_ps) / 1000.0);
    $display("FIGURE window_end_ns %0.3f",
             (CORE_FIRST_RISE_PS + real'(last + 1) * core_period_ps) / 1000.0);
  endtask

  task automatic test_workload();
    localparam int LENGTH = 1600;
    localparam int RING = 32;
    int first;
    int chain_step;
    logic [3:0] source_a;
    logic [3:0] source_b;
    start_up();

    // Fill the first entries of the load stream
    for (int entry = 0; entry < 2; entry++) begin
      load(6'(entry), 8'hFF, random_vector(MIX_NORMAL));
      step();
    end

    first = cycle;
    window_first = first + 6;
    window_last = first + LENGTH + 3;
    for (int index = 0; index < LENGTH; index++) begin
      // Loads stream through a ring of entries, each read and released two cycles after its write
      load(6'((index + 2) % RING), 8'hFF, random_vector(MIX_NORMAL));
      buffer_read(6'(index % RING), 1'b1);

      // Two interleaved accumulation chains per FMA pipe, restarted every 64 steps
      chain_step = index / 2;
      for (int pipe = FMA0; pipe <= FMA1; pipe++) begin
        case ((index + pipe) % 4)
          0: source_a = SRC_RF;
          1: source_a = (index > 0) ? SRC_LDB : SRC_RF;
          2: source_a = SRC_STAGE1 + 4'(ADD0 + pipe);
          default: source_a = SRC_STAGE1 + 4'(ADD1 - pipe);
        endcase
        if (index < 8) begin
          source_a = SRC_RF;
        end
        issue(pipe, 3'((index / 2 + pipe) % 4), 2'(index % 4), 1'b0, source_a, SRC_RF,
              (chain_step % 64 == 0) ? SRC_RF : SRC_LATE, random_vector(MIX_NORMAL),
              random_vector(MIX_FACTOR), random_vector(MIX_NORMAL));
      end

      // Four interleaved chains per add pipe through bypass stage 1 of their own bus
      for (int pipe = ADD0; pipe <= ADD1; pipe++) begin
        source_a = (index < 8 || index % 64 == 0) ? SRC_RF : SRC_STAGE1 + 4'(pipe);
        case (index % 3)
          0: source_b = SRC_RF;
          1: source_b = (index > 0) ? SRC_LDB : SRC_RF;
          default: source_b = (index < 8) ? SRC_RF : SRC_STAGE1 + 4'(pipe - ADD0);
        endcase
        issue(pipe, 3'(index % 2), 2'((index + pipe) % 4), 1'b0, source_a, source_b, 4'd0,
              random_vector(MIX_NORMAL), random_vector(MIX_NORMAL), 0);
      end
      step();
    end
    steps(8);

    // Every bus carries a result in every cycle of the steady window
    if (window_results != 4 * (window_last - window_first + 1)) begin
      fail($sformatf("workload: %0d results in %0d cycles", window_results,
                     window_last - window_first + 1));
    end
    $display("FIGURE results_per_cycle %0.3f",
             real'(window_results) / real'(window_last - window_first + 1));
    print_window(window_first, window_last);
    audit_registers("workload counters");
  endtask

  task automatic test_idle();
    int first;
    junk_fields = 1'b0;
    start_up();
    steps(20);
    first = cycle;
    steps(1500);
    print_window(first, cycle - 1);
    audit_registers("idle counters");
  endtask

  // Scalar FMAs on lane 0 of both FMA pipes in every cycle, as two late chains per pipe
  task automatic test_scalar();
    localparam int LENGTH = 1500;
    logic [255:0] lanes_held [3];
    int first;
    junk_fields = 1'b0;
    start_up();
    for (int operand = 0; operand < 3; operand++) begin
      lanes_held[operand] = random_vector(MIX_NORMAL);
    end
    first = cycle;
    for (int index = 0; index < LENGTH; index++) begin
      for (int pipe = FMA0; pipe <= FMA1; pipe++) begin
        for (int operand = 0; operand < 3; operand++) begin
          lanes_held[operand][31:0] = random_float((operand == OPERAND_B) ? MIX_FACTOR
                                                                         : MIX_NORMAL);
        end
        issue(pipe, OP_FMA, RM_RNE, 1'b1, SRC_RF, SRC_RF,
              ((index / 2) % 32 == 0) ? SRC_RF : SRC_LATE, lanes_held[OPERAND_A],
              lanes_held[OPERAND_B], lanes_held[OPERAND_C]);
      end
      step();
    end
    steps(8);
    print_window(first + 6, first + LENGTH + 5);
    audit_registers("scalar counters");
  endtask

  // Random run

  task automatic test_random();
    int length;
    logic [31:0] value;
    start_up();
    length = 1000;
    traffic(80, 3, 20, 40, 45, 4'hF);
    steps(length);

    // A short core reset part way through
    core_reset_level = 1'b0;
    steps(1 + random_below(4));
    core_reset_level = 1'b1;
    steps(length);
    traffic_off();
    audit_registers("random run counters");

    // Gating policy changed while traffic runs, with results unchanged
    traffic(60, 0, 15, 40, 45, 4'hF);
    for (int index = 0; index < 6; index++) begin
      value = {22'd0, POLICY_DEFAULT[9:6], 6'($urandom)};
      write_policy(value);
    end
    traffic_off();
    audit_registers("random run after policy writes");
  endtask

  // Load-data buffer run

  task automatic test_ldb();
    logic [255:0] data;
    logic [255:0] data_high;
    logic [255:0] expected;
    logic [255:0] value;
    start_up();

    // Half entries filled in two transfers are ordinary traffic
    data = random_vector(MIX_NORMAL);
    data_high = random_vector(MIX_NORMAL);
    load(6'd5, 8'h0F, data);
    step();
    load(6'd5, 8'hF0, data_high);
    step();
    buffer_read(6'd5, 1'b0);
    step();
    value = splat(32'h8000_0000);
    issue(ADD0, 3'd0, RM_RNE, 1'b0, SRC_LDB, SRC_RF, 4'd0, 0, value, 0);
    expected = {data_high[255:128], data[127:0]};
    expect_result("entry filled as lanes 0x0F then 0xF0", ADD0, cycle + 4, expected, 8'hFF);
    step();
    check_errors("entry filled in two halves", 6'd0, 0);

    // Several consumers read the same entry
    buffer_read(6'd5, 1'b1);
    step();
    issue(FMA0, OP_FMUL, RM_RNE, 1'b0, SRC_LDB, SRC_RF, SRC_RF, 0, splat(ONE), 0);
    issue(FMA1, OP_FADD, RM_RNE, 1'b0, SRC_RF, SRC_RF, SRC_LDB, value, 0, 0);
    issue(ADD1, 3'd0, RM_RNE, 1'b0, SRC_RF, SRC_LDB, 4'd0, value, 0, 0);
    expect_result("several consumers read one entry (FMA0)", FMA0, cycle + 6, expected, 8'hFF);
    expect_result("several consumers read one entry (FMA1)", FMA1, cycle + 4, expected, 8'hFF);
    expect_result("several consumers read one entry (ADD1)", ADD1, cycle + 4, expected, 8'hFF);
    step();
    steps(8);
    check_errors("several consumers, then release", 6'd0, 0);
    check_register(REG_STATUS, "entry released");

    // Read of an entry with no valid lane, with its consumer's lane error in the same cycle
    buffer_read(6'd5, 1'b0);
    step();
    issue(ADD0, 3'd0, RM_RNE, 1'b0, SRC_LDB, SRC_RF, 4'd0, 0, splat(ONE), 0);
    expect_result("read of an entry with no valid lane reads +0", ADD0, cycle + 4, splat(ONE),
                  8'hFF);
    step();
    check_errors("read of an entry with no valid lane", 6'b110000, 1);

    // Read of the entry that a transfer writes in the same cycle
    data = random_vector(MIX_NORMAL);
    load(6'd9, 8'hFF, data);
    buffer_read(6'd9, 1'b0);
    step();
    issue(ADD1, 3'd1, RM_RNE, 1'b0, SRC_LDB, SRC_RF, 4'd0, 0, splat(32'h8000_0000 | ONE), 0);
    expect_result("read during write of one entry reads +0", ADD1, cycle + 4, splat(ONE), 8'hFF);
    step();
    check_errors("read during write of one entry", 6'b110000, 1);

    // The write happened
    buffer_read(6'd9, 1'b1);
    step();
    issue(ADD1, 3'd0, RM_RNE, 1'b0, SRC_LDB, SRC_RF, 4'd0, 0, splat(32'h8000_0000), 0);
    expect_result("write beside a read of its entry happens", ADD1, cycle + 4, data, 8'hFF);
    step();
    check_errors("read after read during write", 6'd0, 0);

    // Consumer of lanes whose captured valid bits are clear, and a scalar consumer of lane 0
    data = random_vector(MIX_NORMAL);
    load(6'd12, 8'h0F, data);
    step();
    buffer_read(6'd12, 1'b0);
    step();
    issue(ADD0, 3'd0, RM_RNE, 1'b0, SRC_LDB, SRC_RF, 4'd0, 0, splat(32'h8000_0000), 0);
    expected = {128'd0, data[127:0]};
    expect_result("lanes with clear valid bits read +0", ADD0, cycle + 4, expected, 8'hFF);
    step();
    check_errors("consumer uses a lane whose valid bit is clear", 6'b100000, 1);
    load(6'd13, 8'h01, data);
    step();
    buffer_read(6'd13, 1'b1);
    step();
    issue(ADD0, 3'd0, RM_RNE, 1'b1, SRC_LDB, SRC_RF, 4'd0, 0, splat(32'h8000_0000), 0);
    expect_result("scalar consumer of a lane-0 entry", ADD0, cycle + 4, data, 8'h01);
    step();
    check_errors("scalar consumer of a lane-0 entry", 6'd0, 0);

    // Consumer of the buffer with no read requested
    issue(FMA0, OP_FADD, RM_RNE, 1'b0, SRC_LDB, SRC_RF, SRC_RF, 0, 0, splat(ONE));
    expect_result("buffer operand with no read requested reads +0", FMA0, cycle + 4, splat(ONE),
                  8'hFF);
    step();
    check_errors("buffer operand with no read requested", 6'b100000, 1);

    // Transfer to a lane that is already valid
    data_high = random_vector(MIX_NORMAL);
    load(6'd12, 8'h18, data_high);
    step();
    check_errors("transfer to a valid lane", 6'b001000, 1);
    buffer_read(6'd12, 1'b1);
    step();
    issue(ADD0, 3'd0, RM_RNE, 1'b0, SRC_LDB, SRC_RF, 4'd0, 0, splat(32'h8000_0000), 0);
    expected = {96'd0, data_high[159:96], data[95:0]};
    expect_result("overwritten lane holds the new data", ADD0, cycle + 4, expected, 8'hFF);
    step();
    check_errors("read after overwrite", 6'b100000, 1);

    // Release without a read is ignored
    load(6'd21, 8'h3C, random_vector(MIX_NORMAL));
    step();
    stim_ldb_valid = 1'b0;
    stim_ldb_entry = 6'd21;
    stim_ldb_release = 1'b1;
    step();
    buffer_read(6'd21, 1'b1);
    step();
    check_errors("release without a read", 6'd0, 0);

    // A transfer with no lanes is counted and writes nothing
    load(6'd30, 8'h00, random_vector(MIX_NORMAL));
    step();
    steps(4);
    check_register(REG_LDB_WRITES, "transfer with no lanes");
    check_register(REG_STATUS, "transfer with no lanes");

    // Occupancy up to all 64 entries, then back down
    for (int entry = 0; entry < 64; entry++) begin
      load(6'(entry), 8'(1 << (entry % 8)), random_vector(MIX_NORMAL));
      step();
      if (entry == 40) begin
        check_register(REG_STATUS, "occupancy 41");
      end
    end
    check_register(REG_STATUS, "occupancy 64");
    for (int entry = 0; entry < 64; entry += 2) begin
      buffer_read(6'(entry), 1'b1);
      step();
    end
    check_register(REG_STATUS, "occupancy 32");

    // Random buffer traffic with consumers
    traffic(50, 0, 20, 60, 60, 4'hF);
    steps(400);
    traffic_off();
    audit_registers("buffer counters");

    // Empty buffer for the release cases
    for (int entry = 0; entry < 64; entry++) begin
      if (ldb_valid[entry] != 8'd0) begin
        buffer_read(6'(entry), 1'b1);
        step();
      end
    end
    check_errors("buffer emptied", 6'd0, 0);

    // Release at the end of the consuming issue cycle. The releasing read's consumer gets every
    // lane, and a read requested in that issue cycle finds the entry clear.
    data = random_vector(MIX_NORMAL);
    load(6'd24, 8'hFF, data);
    step();
    buffer_read(6'd24, 1'b1);
    step();
    issue(ADD0, 3'd0, RM_RNE, 1'b0, SRC_LDB, SRC_RF, 4'd0, 0, splat(32'h8000_0000), 0);
    expect_result("releasing read delivers every lane in its issue cycle", ADD0, cycle + 4, data,
                  8'hFF);
    buffer_read(6'd24, 1'b0);
    step();
    issue(ADD1, 3'd0, RM_RNE, 1'b0, SRC_LDB, SRC_RF, 4'd0, 0, splat(ONE), 0);
    expect_result("read requested in the release's issue cycle reads +0", ADD1, cycle + 4,
                  splat(ONE), 8'hFF);
    step();
    check_errors("read requested in the release's issue cycle", 6'b110000, 1);

    // Transfer in the cycle in which the release acts. The set wins, a written lane that was valid
    // counts an overwrite, and the lanes not written end clear.
    data = random_vector(MIX_NORMAL);
    load(6'd25, 8'hFF, data);
    step();
    buffer_read(6'd25, 1'b1);
    step();
    data_high = random_vector(MIX_NORMAL);
    load(6'd25, 8'h0F, data_high);
    issue(FMA0, OP_FMUL, RM_RNE, 1'b0, SRC_LDB, SRC_RF, SRC_RF, 0, splat(ONE), 0);
    expect_result("transfer in the release's issue cycle leaves that cycle's read data", FMA0,
                  cycle + 6, data, 8'hFF);
    step();
    steps(2);
    buffer_read(6'd25, 1'b1);
    step();
    issue(ADD0, 3'd0, RM_RNE, 1'b0, SRC_LDB, SRC_RF, 4'd0, 0, splat(32'h8000_0000), 0);
    expected = {128'd0, data_high[127:0]};
    expect_result("transfer in the release's issue cycle: written lanes valid, others clear",
                  ADD0, cycle + 4, expected, 8'hFF);
    step();
    check_errors("transfer in the cycle in which its entry's release acts", 6'b101000, 2);

    // Transfer one cycle after the release acts writes free lanes
    load(6'd26, 8'hFF, random_vector(MIX_NORMAL));
    step();
    buffer_read(6'd26, 1'b1);
    step();
    step();
    data = random_vector(MIX_NORMAL);
    load(6'd26, 8'hFF, data);
    step();
    buffer_read(6'd26, 1'b1);
    step();
    issue(ADD1, 3'd0, RM_RNE, 1'b0, SRC_LDB, SRC_RF, 4'd0, 0, splat(32'h8000_0000), 0);
    expect_result("transfer in the cycle after a release acts", ADD1, cycle + 4, data, 8'hFF);
    step();
    check_errors("transfer in the cycle after a release acts", 6'd0, 0);

    // A read is masked by the valid bits of its issue cycle, so a transfer in that cycle does not
    // show in it
    data = random_vector(MIX_NORMAL);
    load(6'd27, 8'h0F, data);
    step();
    buffer_read(6'd27, 1'b0);
    step();
    data_high = random_vector(MIX_NORMAL);
    load(6'd27, 8'hF0, data_high);
    issue(ADD0, 3'd0, RM_RNE, 1'b0, SRC_LDB, SRC_RF, 4'd0, 0, splat(32'h8000_0000), 0);
    expected = {128'd0, data[127:0]};
    expect_result("transfer in a read's issue cycle does not show in it", ADD0, cycle + 4,
                  expected, 8'hFF);
    step();
    buffer_read(6'd27, 1'b1);
    step();
    issue(ADD0, 3'd0, RM_RNE, 1'b0, SRC_LDB, SRC_RF, 4'd0, 0, splat(32'h8000_0000), 0);
    expected = {data_high[255:128], data[127:0]};
    expect_result("transfer in a read's issue cycle shows in the next read", ADD0, cycle + 4,
                  expected, 8'hFF);
    step();
    check_errors("transfer in a read's issue cycle", 6'b100000, 1);

    // An overwrite and a read error in adjacent cycles count as two
    load(6'd20, 8'h0F, random_vector(MIX_NORMAL));
    step();
    data = random_vector(MIX_NORMAL);
    load(6'd20, 8'h3C, data);
    buffer_read(6'd20, 1'b0);
    step();
    step();
    check_errors("overwrite and read error in adjacent cycles", 6'b011000, 2);

    // A release with a read that is a read error still acts, also on the lanes that the
    // conflicting transfer wrote
    data_high = random_vector(MIX_NORMAL);
    load(6'd20, 8'hC0, data_high);
    buffer_read(6'd20, 1'b1);
    step();
    issue(ADD1, 3'd0, RM_RNE, 1'b0, SRC_LDB, SRC_RF, 4'd0, 0, splat(ONE), 0);
    expect_result("read during write with release reads +0", ADD1, cycle + 4, splat(ONE), 8'hFF);
    step();
    steps(2);
    buffer_read(6'd20, 1'b0);
    step();
    issue(ADD1, 3'd0, RM_RNE, 1'b0, SRC_LDB, SRC_RF, 4'd0, 0, splat(ONE), 0);
    expect_result("release with a read error clears the written lanes", ADD1, cycle + 4,
                  splat(ONE), 8'hFF);
    step();
    check_errors("release with a read that is a read error", 6'b110000, 2);
    audit_registers("buffer release cases");
  endtask

  // AHB-Lite register run

  // Counted operations that differ per pipe, so that counter addresses cannot be mixed up
  task automatic distinct_counts();
    for (int pipe = 0; pipe < 4; pipe++) begin
      for (int index = 0; index <= pipe; index++) begin
        issue(pipe, (pipe < ADD0) ? OP_FMUL : 3'd0, RM_RNE, index == 0, SRC_RF, SRC_RF, SRC_RF,
              random_vector(MIX_NORMAL), random_vector(MIX_NORMAL), 0);
        step();
        step();
      end
    end
    for (int index = 0; index < 3; index++) begin
      load(6'(index), 8'hFF, random_vector(MIX_NORMAL));
      step();
    end
    for (int index = 0; index < 3; index++) begin
      buffer_read(6'(index), 1'b1);
      step();
    end
    steps(8);
  endtask

  // Two transfers back to back, the second address phase overlapping the first data phase
  task automatic pipelined_pair(input logic first_write, input logic [11:0] first_address,
                                input logic [31:0] first_data, input logic second_write,
                                input logic [11:0] second_address, input logic [31:0] second_data,
                                output logic [31:0] first_read, output logic [31:0] second_read,
                                output logic [1:0] errors);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr = first_address;
    ahb_hwrite = first_write;
    @(negedge hclk);
    ahb_haddr = second_address;
    ahb_hwrite = second_write;
    ahb_hwdata = first_data;
    hclk_sample_point();
    while (ahb_hready !== 1'b1) begin
      @(negedge hclk);
      hclk_sample_point();
    end
    first_read = ahb_hrdata;
    errors[0] = ahb_hresp;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwdata = second_data;
    hclk_sample_point();
    while (ahb_hready !== 1'b1) begin
      @(negedge hclk);
      hclk_sample_point();
    end
    second_read = ahb_hrdata;
    errors[1] = ahb_hresp;
    @(negedge hclk);
  endtask

  task automatic test_ahb();
    logic [31:0] first_read;
    logic [31:0] second_read;
    logic [1:0] errors;
    logic [31:0] read_data;
    logic error;
    int waits;
    logic abandoned;
    start_up();

    // POLICY reset value, reads and writes with no wait state, undefined bits reading 0
    expect_ahb("POLICY after reset", 1'b0, REG_POLICY, 0, 1'b0, 0);
    expect_ahb("POLICY write of all ones", 1'b1, REG_POLICY, 32'hFFFF_FFFF, 1'b0, 0);
    policy = POLICY_BITS;
    clear_counters();
    steps(4);
    expect_ahb("POLICY reads 0x33F after a write of all ones", 1'b0, REG_POLICY, 0, 1'b0, 0);
    write_policy(32'h0000_0125);
    expect_ahb("POLICY readback", 1'b0, REG_POLICY, 0, 1'b0, 0);
    expect_ahb("byte address bits ignored", 1'b0, 12'h003, 0, 1'b0, 0);
    write_policy(POLICY_DEFAULT);

    // Counters by address
    distinct_counts();
    audit_registers("counters by address");
    check_register(12'h016, "counter read with byte address bits set");

    // Writes to read-only and unmapped offsets are ignored, unmapped offsets read 0
    expect_ahb("write to STATUS ignored", 1'b1, REG_STATUS, 32'hFFFF_FFFF, 1'b0, -1);
    expect_ahb("write to FMA1_LANES ignored", 1'b1, reg_lanes(FMA1), 32'h1234_5678, 1'b0, -1);
    expect_ahb("write to unmapped 0x08 ignored", 1'b1, 12'h008, 32'hFFFF_FFFF, 1'b0, -1);
    expect_ahb("write to unmapped 0xFFC ignored", 1'b1, 12'hFFC, 32'hFFFF_FFFF, 1'b0, -1);
    expect_ahb("unmapped 0x08 reads 0", 1'b0, 12'h008, 0, 1'b0, -1);
    expect_ahb("unmapped 0x0C reads 0", 1'b0, 12'h00C, 0, 1'b0, -1);
    expect_ahb("unmapped 0x3C reads 0", 1'b0, 12'h03C, 0, 1'b0, -1);
    expect_ahb("unmapped 0x800 reads 0", 1'b0, 12'h800, 0, 1'b0, -1);
    audit_registers("after ignored writes");

    // IDLE and BUSY start no transfer and get OKAY at once, nor does NONSEQ without hsel
    ahb_access(1'b1, REG_POLICY, 32'h0000_0000, HTRANS_IDLE, read_data, error, waits, abandoned);
    if (error || waits != 0) begin
      fail($sformatf("IDLE transfer: error %0b after %0d wait states", error, waits));
    end
    ahb_access(1'b1, REG_POLICY, 32'h0000_0000, HTRANS_BUSY, read_data, error, waits, abandoned);
    if (error || waits != 0) begin
      fail($sformatf("BUSY transfer: error %0b after %0d wait states", error, waits));
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr = REG_POLICY;
    ahb_hwrite = 1'b1;
    @(negedge hclk);
    ahb_htrans = HTRANS_IDLE;
    ahb_hwdata = 32'h0;
    @(negedge hclk);
    expect_ahb("IDLE, BUSY and unselected transfers write nothing", 1'b0, REG_POLICY, 0, 1'b0,
               0);

    // SEQ starts a transfer
    ahb_access(1'b1, REG_POLICY, 32'h0000_00AA, HTRANS_SEQ, read_data, error, waits, abandoned);
    policy = 32'h0000_00AA & POLICY_BITS;
    expect_ahb("SEQ starts a transfer", 1'b0, REG_POLICY, 0, 1'b0, 0);

    // An address phase presented while another slave holds hready low, then withdrawn as after
    // that slave's ERROR, starts no transfer
    @(negedge hclk);
    other_slave_wait = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr = REG_POLICY;
    ahb_hwrite = 1'b1;
    ahb_hwdata = 32'h0000_0022;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    @(negedge hclk);
    other_slave_wait = 1'b0;
    repeat (2) @(negedge hclk);
    expect_ahb("address phase withdrawn while hready is low", 1'b0, REG_POLICY, 0, 1'b0, 0);

    // An address phase held while another slave stretches hready is taken once, at the end
    @(negedge hclk);
    other_slave_wait = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr = REG_POLICY;
    ahb_hwrite = 1'b1;
    ahb_hwdata = 32'h0000_0011;
    repeat (2) @(negedge hclk);
    other_slave_wait = 1'b0;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwdata = 32'h0000_0155;
    hclk_sample_point();
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail("POLICY write behind a wait state: bad response");
    end
    @(negedge hclk);
    policy = 32'h0000_0155 & POLICY_BITS;
    expect_ahb("address phase held through hready low", 1'b0, REG_POLICY, 0, 1'b0, 0);

    // Back-to-back transfers
    pipelined_pair(1'b1, REG_POLICY, 32'h0000_0133, 1'b0, REG_POLICY, 0, first_read, second_read,
                   errors);
    policy = 32'h0000_0133 & POLICY_BITS;
    if (errors != 2'b00 || second_read !== 32'h0000_0133) begin
      fail($sformatf("POLICY write then read back to back: read %08h, errors %02b", second_read,
                     errors));
    end
    pipelined_pair(1'b0, reg_ops(ADD1), 0, 1'b1, REG_POLICY, POLICY_DEFAULT, first_read,
                   second_read, errors);
    policy = POLICY_DEFAULT;
    if (errors != 2'b00 || first_read !== count_ops[ADD1]) begin
      fail($sformatf("counter read then POLICY write back to back: read %08h, errors %02b",
                     first_read, errors));
    end
    pipelined_pair(1'b0, reg_lanes(FMA0), 0, 1'b0, REG_LDB_WRITES, 0, first_read, second_read,
                   errors);
    if (errors != 2'b00 || first_read !== count_lanes[FMA0]
        || second_read !== count_ldb_writes) begin
      fail($sformatf("two counter reads back to back: %08h %08h, errors %02b", first_read,
                     second_read, errors));
    end
    expect_ahb("POLICY after back-to-back transfers", 1'b0, REG_POLICY, 0, 1'b0, 0);

    // CNT_EN and CNT_CLEAR
    write_policy(POLICY_DEFAULT & ~POLICY_CNT_EN);
    distinct_counts();
    audit_registers("counters held with CNT_EN low");
    write_policy(POLICY_DEFAULT | POLICY_CNT_CLEAR);
    distinct_counts();
    audit_registers("counters held at zero by CNT_CLEAR");
    write_policy(POLICY_DEFAULT);
    distinct_counts();
    audit_registers("counters count again");
  endtask

  // Core reset run

  // First rising edge of hclk after a time
  function automatic longint hclk_rise_after(longint time_ps);
    longint index;
    index = (time_ps - HCLK_FIRST_RISE_PS) / HCLK_PERIOD_PS + 1;
    return HCLK_FIRST_RISE_PS + index * HCLK_PERIOD_PS;
  endfunction

  // A core-side read whose address phase is sampled at the rising edge of hclk that is the
  // given number after ld_ready rises (0 is the last one before). ld_ready rises the given
  // phase after a rising edge of hclk, within 150 ps.
  task automatic read_after_ready(int edge_number, int phase_ps);
    longint ready_rise;
    longint sample_edge;
    longint next_rise;
    longint drive_time;
    logic [31:0] read_data;
    logic error;
    int waits;
    logic abandoned;
    string name;

    core_reset_level = 1'b0;
    steps(12);

    // Release where ld_ready will rise at the phase, and where the address phase can still be
    // driven in the hclk cycle before its sampling edge
    for (int attempt = 0; ; attempt++) begin
      if (attempt > 200) begin
        fail($sformatf("bench: no release point for hclk edge %0d at phase %0d", edge_number,
                       phase_ps));
      end
      ready_rise = now_ps() + core_low_ps + 2 * core_period_ps;
      next_rise = hclk_rise_after(ready_rise);
      sample_edge = next_rise + (edge_number - 1) * HCLK_PERIOD_PS;
      drive_time = sample_edge - HCLK_PERIOD_PS / 2;
      if (ready_rise - (next_rise - HCLK_PERIOD_PS) >= phase_ps - 150
          && ready_rise - (next_rise - HCLK_PERIOD_PS) <= phase_ps + 150
          && drive_time > now_ps() + 200) begin
        break;
      end
      step();
    end
    core_reset_level = 1'b1;
    name = $sformatf("core-side read at hclk edge %0d after ld_ready rises %0d ps after hclk",
                     edge_number, ready_rise - (next_rise - HCLK_PERIOD_PS));

    #((drive_time - 100 - now_ps()) / 1000.0);
    ahb_access(1'b0, REG_STATUS, 0, HTRANS_NONSEQ, read_data, error, waits, abandoned);
    if (abandoned) begin
      fail($sformatf("%s: abandoned", name));
    end

    // A late release moves the sampling edge's number down by one
    if (release_jitter && ready_rise_ps > ready_rise + core_period_ps / 2) begin
      edge_number = int'((sample_edge - hclk_rise_after(ready_rise_ps)) / HCLK_PERIOD_PS) + 1;
      name = {name, $sformatf(", edge %0d after the late release", edge_number)};
    end
    if (edge_number <= 1 && (!error || waits != 1)) begin
      fail($sformatf("%s: expected ERROR with no wait state, got error %0b after %0d", name,
                     error, waits));
    end
    if (edge_number >= 3 && error) begin
      fail($sformatf("%s: expected OKAY", name));
    end
    if (!error && read_data !== expected_register(REG_STATUS)) begin
      fail($sformatf("%s: STATUS %08h expected %08h", name, read_data,
                     expected_register(REG_STATUS)));
    end
    $display("%s: %s", name, error ? "ERROR" : "OKAY");
    step();
  endtask

  task automatic test_core_reset();
    logic [255:0] a;
    logic [255:0] b;
    logic [255:0] data;
    logic [39:0] flags;
    logic [31:0] read_data;
    logic error;
    int waits;
    logic abandoned;
    int lost;
    start_up();

    // Mid-traffic resets with loads streaming into the reset edge
    for (int round = 0; round < 3; round++) begin
      traffic(80, 0, 15, 40, 100, 4'hF);
      steps(150);
      core_reset_level = 1'b0;
      steps(1 + 4 * round);
      core_reset_level = 1'b1;
      wait_ready();
      steps(20);
      traffic_off();
      audit_registers($sformatf("loads streaming into core reset %0d", round));
    end

    // Issue and transfer in exactly the first accepting cycle, then a read of the loaded entry
    core_reset_level = 1'b0;
    steps(6);
    core_reset_level = 1'b1;
    lost = 0;
    while (!ld_ready) begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        issue(pipe, (pipe < ADD0) ? OP_FMA : 3'd0, RM_RNE, 1'b0, SRC_RF, SRC_RF, SRC_RF,
              random_vector(MIX_NORMAL), random_vector(MIX_NORMAL), random_vector(MIX_NORMAL));
      end
      load(6'd7, 8'hFF, random_vector(MIX_NORMAL));
      buffer_read(6'd7, 1'b0);
      step();
      lost++;
    end
    if (lost != 3 && !(release_jitter && lost == 4)) begin
      fail($sformatf("first accepting cycle %0d cycles after the release, expected 3", lost));
    end
    a = random_vector(MIX_NORMAL);
    b = random_vector(MIX_NORMAL);
    for (int pipe = 0; pipe < 4; pipe++) begin
      issue(pipe, (pipe < ADD0) ? OP_FMA : 3'd1, RM_RDN, 1'b0, SRC_RF, SRC_RF, SRC_RF, a, b, b);
      vector_operation(pipe, (pipe < ADD0) ? OP_FMA : 3'd1, RM_RDN, a, b, b, data, flags);
      expect_result($sformatf("issue in the first accepting cycle after core reset, pipe %0d",
                              pipe), pipe, cycle + ((pipe < ADD0) ? 6 : 4), data, 8'hFF);
    end
    data = random_vector(MIX_NORMAL);
    load(6'd3, 8'hFF, data);
    step();
    buffer_read(6'd3, 1'b1);
    step();
    issue(ADD0, 3'd0, RM_RNE, 1'b0, SRC_LDB, SRC_RF, 4'd0, 0, splat(32'h8000_0000), 0);
    expect_result("load in the first accepting cycle after core reset", ADD0, cycle + 4, data,
                  8'hFF);
    step();
    steps(6);
    expectations_done();
    audit_registers("first accepting cycle after core reset");

    // Late addend with no producer after reset reads the cleared result register
    core_reset_level = 1'b0;
    steps(3);
    core_reset_level = 1'b1;
    wait_ready();
    a = random_vector(MIX_NORMAL);
    b = random_vector(MIX_NORMAL);
    issue(FMA1, OP_FNMA, RM_RNE, 1'b0, SRC_RF, SRC_RF, SRC_LATE, a, b, random_vector(MIX_NORMAL));
    vector_operation(FMA1, OP_FNMA, RM_RNE, a, b, 0, data, flags);
    expect_result("late addend with no producer after core reset reads +0", FMA1, cycle + 6, data,
                  8'hFF);
    step();
    steps(6);
    expectations_done();
    check_errors("late addend with no producer after core reset", 6'b000010, 1);

    // Accesses while the core domain is in reset
    write_policy(32'h0000_0132);
    core_reset_level = 1'b0;
    steps(20);
    for (int pass = 0; pass < 2; pass++) begin
      expect_ahb("STATUS read in core reset", 1'b0, REG_STATUS, 0, 1'b1, 1);
      expect_ahb("counter read in core reset", 1'b0, reg_ops(FMA1), 0, 1'b1, 1);
      expect_ahb("STATUS write in core reset", 1'b1, REG_STATUS, 32'hFFFF_FFFF, 1'b1, 1);
      expect_ahb("POLICY read in core reset", 1'b0, REG_POLICY, 0, 1'b0, 0);
    end
    core_reset_level = 1'b1;
    wait_ready();
    steps(12);
    expect_ahb("POLICY kept through core reset", 1'b0, REG_POLICY, 0, 1'b0, 0);
    check_register(REG_STATUS, "core copy of POLICY after core reset");
    write_policy(POLICY_DEFAULT);

    // Core reset during a snapshot read
    fork
      ahb_access(1'b0, reg_lanes(ADD0), 0, HTRANS_NONSEQ, read_data, error, waits, abandoned);
      begin
        steps(5);
        core_reset_level = 1'b0;
      end
    join
    if (!error || abandoned) begin
      fail($sformatf("core reset during a snapshot read: error %0b abandoned %0b", error,
                     abandoned));
    end
    core_reset_level = 1'b1;
    wait_ready();
    audit_registers("after core reset during a snapshot read");

    // First core-side access after ld_ready rises, over the phases of the two clocks. The edge
    // that must give ERROR comes last.
    for (int phase = 400; phase <= 2100; phase += 425) begin
      if (phase < 1300) begin
        read_after_ready(0, phase);
      end
      read_after_ready(2, phase);
      read_after_ready(3, phase);
    end
    for (int phase = 400; phase <= 2100; phase += 425) begin
      read_after_ready(1, phase);
    end
    audit_registers("core reset run end");
  endtask

  // hclk reset run

  task automatic test_hclk_reset();
    logic [31:0] read_data;
    logic error;
    int waits;
    logic abandoned;
    logic [31:0] writes_before;
    start_up();

    // hclk reset alone in mid-traffic
    write_policy(32'h0000_0121);
    traffic(60, 0, 15, 40, 45, 4'hF);
    hclk_cycles(3);
    hclk_reset_pulse(3);
    hclk_cycles(4);
    expect_ahb("POLICY back to default after hclk reset", 1'b0, REG_POLICY, 0, 1'b0, 0);
    hclk_cycles(4);
    traffic_off();
    audit_registers("hclk reset in mid-traffic");

    // Write in the first hclk cycle after hresetn rises
    write_policy(32'h0000_0123);
    hclk_reset_pulse(2);
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr = REG_POLICY;
    ahb_hwrite = 1'b1;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwdata = 32'h0000_0112;
    hclk_sample_point();
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail("write in the first hclk cycle after hresetn rises: bad response");
    end
    policy = 32'h0000_0112 & POLICY_BITS;
    steps(4);
    expect_ahb("write in the first hclk cycle after hresetn rises", 1'b0, REG_POLICY, 0, 1'b0, 0);
    check_register(REG_STATUS, "core copy after a write in the first hclk cycle");

    // hresetn in the data phase of a POLICY write abandons it
    fork
      ahb_access(1'b1, REG_POLICY, 32'h0000_0000, HTRANS_NONSEQ, read_data, error, waits,
                 abandoned);
      begin
        @(posedge hclk);
        hclk_reset_pulse(1);
      end
    join
    if (!abandoned) begin
      fail("bench: hresetn missed the POLICY write");
    end
    hclk_cycles(1);
    expect_ahb("POLICY write cut off by hresetn", 1'b0, REG_POLICY, 0, 1'b0, 0);

    // One-cycle hclk reset in the middle of a counter read, then a read in the first hclk cycle
    // after it. A transfer lands between the two snapshots, so a stale snapshot shows.
    writes_before = count_ldb_writes;
    fork
      begin
        ahb_access(1'b0, REG_LDB_WRITES, 0, HTRANS_NONSEQ, read_data, error, waits, abandoned);
        if (!abandoned) begin
          fail($sformatf("counter read finished before the hclk reset (%0d wait states)", waits));
        end
        ahb_access(1'b0, REG_LDB_WRITES, 0, HTRANS_NONSEQ, read_data, error, waits, abandoned);
      end
      begin
        @(posedge hclk);
        hclk_cycles(3);
        hclk_reset_pulse(1);
      end
      begin
        steps(7);
        load(6'd40, 8'h01, random_vector(MIX_NORMAL));
        step();
      end
    join
    if (error || abandoned || read_data !== writes_before + 1
        || count_ldb_writes != writes_before + 1) begin
      fail($sformatf("counter read after an hclk reset in mid-read: %08h expected %08h (error %0b)",
                     read_data, writes_before + 1, error));
    end
    audit_registers("hclk reset run end");
  endtask

  // Snapshot reads across a core reset

  // Register values of the model by core cycle, logged at the edge that ends the cycle, with the
  // count of internal reset edges so far
  localparam int HISTORY = 256;

  logic [31:0] history_status [HISTORY];
  logic [31:0] history_writes [HISTORY];
  logic [31:0] history_reads [HISTORY];
  int          history_resets [HISTORY];
  int          reset_edges = 0;

  always @(posedge core_clk) begin
    if (ld_ready === 1'b0) begin
      reset_edges++;
    end
    history_status[cycle % HISTORY] = expected_register(REG_STATUS);
    history_writes[cycle % HISTORY] = count_ldb_writes;
    history_reads[cycle % HISTORY] = count_ldb_reads;
    history_resets[cycle % HISTORY] = reset_edges;
  end

  // A value that a register held between two cycles. The window opens three cycles early and
  // closes one late, since the design's registers follow the model's a cycle or two behind. With
  // only_resets >= 0 the value must also be logged after exactly that many reset edges.
  function automatic logic held_between(logic [11:0] address, logic [31:0] value, int first,
                                        int last, int only_resets);
    logic [31:0] logged;
    for (int index = first - 3; index <= last + 1; index++) begin
      if (address == REG_STATUS) begin
        logged = history_status[index % HISTORY];
      end else if (address == REG_LDB_WRITES) begin
        logged = history_writes[index % HISTORY];
      end else begin
        logged = history_reads[index % HISTORY];
      end
      if (logged === value
          && (only_resets < 0 || history_resets[index % HISTORY] == only_resets)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Data phase of one transfer, up to the sample point of its last cycle, with the two-cycle
  // ERROR rule. hresetn abandons it.
  task automatic data_phase(input logic [11:0] address, output logic [31:0] read_data,
                            output logic error, output logic abandoned);
    logic error_first;
    int waits;
    error_first = 1'b0;
    waits = 0;
    abandoned = 1'b0;
    error = 1'b0;
    read_data = '0;
    forever begin
      hclk_sample_point();
      if (!hresetn) begin
        abandoned = 1'b1;
        ahb_hsel = 1'b0;
        ahb_htrans = HTRANS_IDLE;
        return;
      end
      if (ahb_hreadyout === 1'b1) begin
        if (ahb_hresp !== error_first) begin
          fail($sformatf("AHB: ERROR on %03h without its two cycles", address));
        end
        error = ahb_hresp;
        read_data = ahb_hrdata;
        return;
      end
      if (ahb_hreadyout !== 1'b0 || ahb_hresp === 1'bx || (error_first && !ahb_hresp)) begin
        fail($sformatf("AHB: bad wait-state response on %03h", address));
      end
      error_first = ahb_hresp;
      waits++;
      if (waits > 200) begin
        fail($sformatf("AHB: transfer to %03h never completes", address));
      end
      @(negedge hclk);
    end
  endtask

  // Counts over the cases
  int snapshot_cases = 0;
  int snapshot_misses = 0;
  int snapshot_values_after_reset = 0;
  int snapshot_reads [4][3];

  // Flags shared by the threads of one case
  logic snapshot_started = 1'b0;
  logic snapshot_bus_reset_done = 1'b0;

  function automatic string outcome(logic error, logic abandoned);
    return abandoned ? "abandoned" : error ? "ERROR" : "OKAY";
  endfunction

  // One outcome of a read: ERROR, or OKAY with a value that the register held while the read was
  // on the bus. For the read that the reset meets, resets counts the reset edges before it, and
  // an OKAY with a value from after them is counted apart.
  task automatic judge_snapshot(string name, int kind, logic [11:0] address, logic [31:0] value,
                                logic error, logic abandoned, int first, int last, int resets);
    snapshot_reads[kind][abandoned ? 2 : error ? 1 : 0]++;
    if (abandoned || error) begin
      return;
    end
    if (last - first + 5 > HISTORY) begin
      fail($sformatf("bench: %s took longer than the register history", name));
    end
    if (!held_between(address, value, first, last, -1)) begin
      snapshot_misses++;
      $display("snapshot read miss: %s: OKAY with %08h, not a value of %03h during the read",
               name, value, address);
    end else if (resets >= 0 && !held_between(address, value, first, last, resets)) begin
      snapshot_values_after_reset++;
    end
  endtask

  // A STATUS read with a counter read pipelined behind it, and a core reset of length core cycles
  // from core cycle offset after the one in which the first address phase is driven. With
  // bus_edge > 0, hresetn is also low for one hclk cycle from that falling edge of hclk after
  // core_rst_n falls, and a counter read follows in the first cycle after hresetn rises.
  task automatic snapshot_case(int offset, int length, int bus_edge, output logic read_first);
    logic [11:0] counter;
    int          start_cycle;
    int          first_end;
    int          second_start;
    int          second_end;
    int          fresh_start;
    int          reset_cycle;
    int          resets_before;
    logic [31:0] first_read;
    logic [31:0] second_read;
    logic [31:0] fresh_read;
    logic        first_error;
    logic        second_error;
    logic        fresh_error;
    logic        first_abandoned;
    logic        second_abandoned;
    logic        fresh_abandoned;
    string       name;

    counter = (bus_edge > 0) ? REG_LDB_READS : REG_LDB_WRITES;
    name = $sformatf("core reset of %0d cycles from cycle %0d of a STATUS read", length, offset);
    if (bus_edge > 0) begin
      name = {name, $sformatf(", hresetn from hclk fall %0d", bus_edge)};
    end
    snapshot_started = 1'b0;
    snapshot_bus_reset_done = 1'b0;
    first_end = -1;
    second_end = -1;
    second_abandoned = 1'b0;

    // Up to eight more cycles, so that the read starts at any of the four phases that hclk takes
    // against core_clk
    steps(20 + random_below(9));

    fork
      // Bus side
      begin
        @(negedge hclk);
        ahb_hsel = 1'b1;
        ahb_htrans = HTRANS_NONSEQ;
        ahb_haddr = REG_STATUS;
        ahb_hwrite = 1'b0;
        start_cycle = cycle;
        resets_before = reset_edges;
        snapshot_started = 1'b1;
        @(negedge hclk);
        ahb_haddr = counter;
        second_start = cycle;
        data_phase(REG_STATUS, first_read, first_error, first_abandoned);
        first_end = cycle;
        if (!first_abandoned) begin
          @(negedge hclk);
          ahb_hsel = 1'b0;
          ahb_htrans = HTRANS_IDLE;
          data_phase(counter, second_read, second_error, second_abandoned);
          second_end = cycle;
        end
        if (bus_edge > 0) begin
          wait (snapshot_bus_reset_done);
          ahb_hsel = 1'b1;
          ahb_htrans = HTRANS_NONSEQ;
          ahb_haddr = counter;
          ahb_hwrite = 1'b0;
          fresh_start = cycle;
          @(negedge hclk);
          ahb_hsel = 1'b0;
          ahb_htrans = HTRANS_IDLE;
          data_phase(counter, fresh_read, fresh_error, fresh_abandoned);
          if (fresh_abandoned) begin
            fail($sformatf("%s: read after hresetn abandoned", name));
          end
          judge_snapshot({name, ", read after hresetn"}, 3, counter, fresh_read, fresh_error, 1'b0,
                         fresh_start, cycle, -1);
        end
        @(negedge hclk);
      end

      // Core reset
      begin
        wait (snapshot_started);
        step();
        steps(offset);
        core_reset_level = 1'b0;
        reset_cycle = cycle;
        steps(length);
        core_reset_level = 1'b1;
        steps(3);
        wait_ready();
      end

      // hclk reset
      begin
        if (bus_edge > 0) begin
          wait (snapshot_started);
          @(negedge core_rst_n);
          repeat (bus_edge - 1) @(negedge hclk);
          hclk_reset_pulse(1);
          snapshot_bus_reset_done = 1'b1;
        end
      end
    join

    // Outcomes
    judge_snapshot({name, ", STATUS"}, 0, REG_STATUS, first_read, first_error, first_abandoned,
                   start_cycle, first_end, resets_before);
    if (!first_abandoned) begin
      judge_snapshot({name, ", counter read behind it"}, (bus_edge > 0) ? 2 : 1, counter,
                     second_read, second_error, second_abandoned, second_start, second_end, -1);
    end
    $display("%s: STATUS %s, counter behind it %s%s", name,
             outcome(first_error, first_abandoned),
             outcome(second_error, first_abandoned || second_abandoned),
             (bus_edge > 0) ? {", counter after hresetn ", outcome(fresh_error, 1'b0)} : "");
    snapshot_cases++;
    read_first = first_end >= 0 && first_end < reset_cycle;
  endtask

  // Core resets of one to three cycles from every core cycle of the STATUS read, until the read
  // ends before the reset starts. Then the same with hresetn from each of the first three falling
  // hclk edges of the core reset.
  task automatic test_snapshot_reset();
    logic read_first;
    logic all_first;
    string kinds [4] = '{"STATUS", "LDB_WRITES behind it", "LDB_READS behind it",
                         "LDB_READS after hresetn"};
    start_up();
    traffic(100, 0, 15, 30, 50, 4'hF);
    for (int bus_edge = 0; bus_edge <= 3; bus_edge++) begin
      for (int offset = 0; ; offset++) begin
        all_first = 1'b1;
        for (int length = 1; length <= 3; length++) begin
          snapshot_case(offset, length, bus_edge, read_first);
          all_first = all_first && read_first;
        end
        if (all_first) begin
          break;
        end
        if (offset > 40) begin
          fail("bench: the STATUS read never ends before the core reset");
        end
      end
    end
    traffic_off();
    audit_registers("snapshot reads across core resets");

    // Summary
    for (int kind = 0; kind < 4; kind++) begin
      $display("snapshot reads, %s: %0d OKAY, %0d ERROR, %0d abandoned", kinds[kind],
               snapshot_reads[kind][0], snapshot_reads[kind][1], snapshot_reads[kind][2]);
    end
    $display("snapshot reads, STATUS OKAY with a value from after the reset: %0d",
             snapshot_values_after_reset);
    if (snapshot_misses != 0) begin
      fail($sformatf("%0d snapshot reads in %0d reset cases returned another value",
                     snapshot_misses, snapshot_cases));
    end
  endtask

  // Policy run

  // A scalar stream and late-forward chains whose bus values must not depend on POLICY
  logic [255:0] policy_operand [10][4][3];
  logic [255:0] policy_reference_data [18][4];
  logic [39:0]  policy_reference_flags [18][4];
  logic [7:0]   policy_reference_control [18][4];

  task automatic policy_sequence(int setting);
    logic scalar;
    logic [7:0] control;
    for (int index = 0; index < 18; index++) begin
      if (index < 10) begin
        for (int pipe = 0; pipe < 4; pipe++) begin
          if (setting == 0) begin
            for (int operand = 0; operand < 3; operand++) begin
              policy_operand[index][pipe][operand] = random_vector(MIX_NORMAL);
            end
          end
          scalar = (pipe < ADD0) ? index % 3 == 1 : index % 2 == 1;
          issue(pipe, (pipe < ADD0) ? OP_FMA : 3'(index % 2), 2'(index % 4), scalar, SRC_RF,
                SRC_RF, (pipe < ADD0 && late_valid(pipe, OP_FMA, scalar)) ? SRC_LATE : SRC_RF,
                policy_operand[index][pipe][OPERAND_A], policy_operand[index][pipe][OPERAND_B],
                policy_operand[index][pipe][OPERAND_C]);
          stim[pipe].tag = 6'(index);
        end
      end
      step();

      // From the sequence's first result on, every bus field must repeat
      for (int pipe = 0; pipe < 4; pipe++) begin
        if (index < ((pipe < ADD0) ? 5 : 3)) begin
          continue;
        end
        control = {res_valid[pipe], res_scalar[pipe], res_tag[pipe]};
        if (setting == 0) begin
          policy_reference_data[index][pipe] = res_data[pipe];
          policy_reference_flags[index][pipe] = res_flags[pipe];
          policy_reference_control[index][pipe] = control;
        end else if (res_data[pipe] !== policy_reference_data[index][pipe]
                     || res_flags[pipe] !== policy_reference_flags[index][pipe]
                     || control !== policy_reference_control[index][pipe]) begin
          fail($sformatf("gating policy %03h changed bus %0d in cycle %0d of the sequence",
                         policy[9:0], pipe, index));
        end
      end
    end
  endtask

  task automatic test_policy();
    start_up();

    // Core copy after each reset alone
    write_policy(32'h0000_0105);
    check_register(REG_STATUS, "core copy after a POLICY write");
    core_reset_level = 1'b0;
    steps(4);
    core_reset_level = 1'b1;
    wait_ready();
    steps(4);
    expect_ahb("POLICY unchanged by core reset", 1'b0, REG_POLICY, 0, 1'b0, 0);
    check_register(REG_STATUS, "core copy of POLICY after core reset alone");
    hclk_reset_pulse(2);
    steps(4);
    expect_ahb("POLICY back to default after hclk reset", 1'b0, REG_POLICY, 0, 1'b0, 0);
    check_register(REG_STATUS, "core copy of POLICY after hclk reset alone");

    // Results under every gating and isolation setting
    for (int setting = 0; setting < 64; setting++) begin
      write_policy({22'd0, POLICY_DEFAULT[9:6], ~6'(setting)});
      policy_sequence(setting);
    end
    write_policy(POLICY_DEFAULT);
    audit_registers("after every policy setting");

    // POLICY written while operations are in flight
    traffic(60, 0, 15, 40, 45, 4'hF);
    for (int index = 0; index < 12; index++) begin
      write_policy({22'd0, POLICY_DEFAULT[9:6], 6'($urandom)});
      check_register(REG_POLICY, "POLICY under traffic");
    end
    traffic_off();
    write_policy(POLICY_DEFAULT);
    audit_registers("after POLICY writes under traffic");

    // Errors with CNT_EN low set the sticky bit and are not counted
    write_policy(POLICY_DEFAULT & ~POLICY_CNT_EN);
    issue(ADD1, 3'd0, RM_RNE, 1'b0, SRC_LDB, SRC_RF, 4'd0, 0, 0, 0);
    step();
    steps(10);
    check_register(REG_STATUS, "error with CNT_EN low");
    check_register(REG_PROTOCOL_ERRORS, "error with CNT_EN low");
    write_policy(POLICY_DEFAULT | POLICY_CNT_CLEAR);
    check_register(REG_STATUS, "CNT_CLEAR clears the sticky bits");
    issue(ADD1, 3'd0, RM_RNE, 1'b0, SRC_LDB, SRC_RF, 4'd0, 0, 0, 0);
    step();
    steps(10);
    check_register(REG_STATUS, "sticky bits held at zero by CNT_CLEAR");
    write_policy(POLICY_DEFAULT);
    audit_registers("policy run end");
  endtask

  // Protocol error run

  task automatic test_protocol();
    logic [255:0] a;
    logic [255:0] b;
    logic [255:0] c;
    logic [255:0] x;
    logic [255:0] y;
    logic [255:0] product;
    logic [255:0] sum;
    logic [255:0] register_value;
    logic [255:0] vector_result;
    logic [255:0] scalar_result;
    logic [255:0] data;
    logic [39:0] flags;
    start_up();

    // Scalar result forwarded to a vector consumer
    a = random_vector(MIX_NORMAL);
    b = random_vector(MIX_NORMAL);
    issue(FMA0, OP_FMUL, RM_RNE, 1'b0, SRC_RF, SRC_RF, SRC_RF, a, b, 0);
    vector_operation(FMA0, OP_FMUL, RM_RNE, a, b, 0, vector_result, flags);
    step();
    a = random_vector(MIX_NORMAL);
    b = random_vector(MIX_NORMAL);
    issue(FMA0, OP_FMUL, RM_RNE, 1'b1, SRC_RF, SRC_RF, SRC_RF, a, b, 0);
    vector_operation(FMA0, OP_FMUL, RM_RNE, a, b, 0, scalar_result, flags);
    step();
    steps(5);
    y = random_vector(MIX_NORMAL);
    issue(ADD0, 3'd0, RM_RNE, 1'b0, SRC_STAGE1 + 4'(FMA0), SRC_RF, 4'd0, 0, y, 0);
    data = {vector_result[255:32], scalar_result[31:0]};
    vector_operation(ADD0, 3'd0, RM_RNE, data, y, 0, sum, flags);
    expect_result("scalar result forwarded to a vector consumer reads the bus as it stands", ADD0,
                  cycle + 4, sum, 8'hFF);
    step();
    // The register-file copy gives the correct result
    x = random_vector(MIX_NORMAL);
    x[31:0] = scalar_result[31:0];
    issue(ADD0, 3'd0, RM_RNE, 1'b0, SRC_RF, SRC_RF, 4'd0, x, y, 0);
    vector_operation(ADD0, 3'd0, RM_RNE, x, y, 0, sum, flags);
    expect_result("vector consumer of a scalar result through the register file", ADD0,
                  cycle + 4, sum, 8'hFF);
    step();
    steps(6);
    expectations_done();
    check_errors("scalar result forwarded to a vector consumer", 6'b000100, 1);

    // A scalar consumer of a scalar bus is fine, and two forwards in one cycle count once
    issue(FMA1, OP_FMUL, RM_RNE, 1'b1, SRC_RF, SRC_RF, SRC_RF, random_vector(MIX_NORMAL),
          random_vector(MIX_NORMAL), 0);
    step();
    steps(5);
    issue(ADD1, 3'd1, RM_RNE, 1'b1, SRC_STAGE1 + 4'(FMA1), SRC_RF, 4'd0, 0,
          random_vector(MIX_NORMAL), 0);
    step();
    steps(6);
    check_errors("scalar consumer of a scalar result", 6'd0, 0);
    issue(FMA1, OP_FMUL, RM_RNE, 1'b1, SRC_RF, SRC_RF, SRC_RF, random_vector(MIX_NORMAL),
          random_vector(MIX_NORMAL), 0);
    step();
    steps(5);
    issue(FMA0, OP_FMA, RM_RNE, 1'b0, SRC_STAGE1 + 4'(FMA1), SRC_STAGE1 + 4'(FMA1), SRC_RF,
          0, 0, random_vector(MIX_NORMAL));
    issue(ADD1, 3'd0, RM_RNE, 1'b0, SRC_RF, SRC_STAGE1 + 4'(FMA1), 4'd0,
          random_vector(MIX_NORMAL), 0, 0);
    step();
    steps(6);
    check_errors("three scalar forwards in one cycle", 6'b000100, 1);

    // Stage 2 holding a scalar result
    if (bypass_depth == 2) begin
      issue(ADD0, 3'd0, RM_RNE, 1'b1, SRC_RF, SRC_RF, 4'd0, random_vector(MIX_NORMAL),
            random_vector(MIX_NORMAL), 0);
      step();
      steps(4);
      issue(FMA1, OP_FADD, RM_RNE, 1'b0, SRC_STAGE2 + 4'(ADD0), SRC_RF, SRC_RF, 0, 0,
            random_vector(MIX_NORMAL));
      step();
      steps(6);
      check_errors("scalar result in bypass stage 2", 6'b000100, 1);
    end

    // Late forward from a short add takes the register's value at E4
    x = random_vector(MIX_FACTOR);
    y = random_vector(MIX_FACTOR);
    a = random_vector(MIX_NORMAL);
    b = random_vector(MIX_NORMAL);
    issue(FMA0, OP_FMUL, RM_RNE, 1'b0, SRC_RF, SRC_RF, SRC_RF, a, b, 0);
    vector_operation(FMA0, OP_FMUL, RM_RNE, a, b, 0, product, flags);
    step();
    a = random_vector(MIX_NORMAL);
    b = random_vector(MIX_NORMAL);
    issue(FMA0, OP_FADD, RM_RNE, 1'b0, SRC_RF, SRC_RF, SRC_RF, a, 0, b);
    step();
    step();
    issue(FMA0, OP_FMA, RM_RNE, 1'b0, SRC_RF, SRC_RF, SRC_LATE, x, y, random_vector(MIX_NORMAL));
    vector_operation(FMA0, OP_FMA, RM_RNE, x, y, product, data, flags);
    expect_result("late forward is positional: FMUL, FADD, FMA(late) takes the FMUL result",
                  FMA0, cycle + 6, data, 8'hFF);
    step();
    steps(7);
    expectations_done();
    check_errors("late forward from a short add", 6'b000001, 1);

    // Late forward with no producer two cycles earlier
    steps(4);
    register_value = bus_data[FMA1];
    x = random_vector(MIX_FACTOR);
    y = random_vector(MIX_FACTOR);
    issue(FMA1, OP_FMS, RM_RTZ, 1'b0, SRC_RF, SRC_RF, SRC_LATE, x, y, random_vector(MIX_NORMAL));
    vector_operation(FMA1, OP_FMS, RM_RTZ, x, y, register_value, data, flags);
    expect_result("late forward with no producer takes the held register", FMA1, cycle + 6, data,
                  8'hFF);
    step();
    steps(7);
    expectations_done();
    check_errors("late forward with no producer", 6'b000010, 1);

    // Vector consumer of a scalar producer
    a = random_vector(MIX_NORMAL);
    issue(FMA1, OP_FMUL, RM_RNE, 1'b1, SRC_RF, SRC_RF, SRC_RF, a, splat(ONE), 0);
    step();
    step();
    x = random_vector(MIX_FACTOR);
    y = random_vector(MIX_FACTOR);
    issue(FMA1, OP_FMA, RM_RNE, 1'b0, SRC_RF, SRC_RF, SRC_LATE, x, y, random_vector(MIX_NORMAL));
    register_value = {bus_data[FMA1][255:32], a[31:0]};
    vector_operation(FMA1, OP_FMA, RM_RNE, x, y, register_value, data, flags);
    expect_result("vector late consumer of a scalar producer", FMA1, cycle + 6, data, 8'hFF);
    step();
    steps(7);
    expectations_done();
    check_errors("vector late consumer of a scalar producer", 6'b000010, 1);

    // Short add with a late addend takes the register at t+2
    issue(FMA0, OP_FSUB, RM_RUP, 1'b0, SRC_RF, SRC_RF, SRC_LATE, random_vector(MIX_NORMAL), 0,
          random_vector(MIX_NORMAL));
    step();
    steps(7);
    check_errors("short add with a late addend", 6'b000001, 1);

    // Valid late forms (scalar from vector, scalar from scalar, long add)
    issue(FMA0, OP_FMA, RM_RNE, 1'b0, SRC_RF, SRC_RF, SRC_RF, random_vector(MIX_NORMAL),
          random_vector(MIX_NORMAL), random_vector(MIX_NORMAL));
    step();
    step();
    issue(FMA0, OP_FMA, RM_RNE, 1'b1, SRC_RF, SRC_RF, SRC_LATE, random_vector(MIX_NORMAL),
          random_vector(MIX_NORMAL), 0);
    step();
    step();
    issue(FMA0, OP_FNMS, RM_RDN, 1'b1, SRC_RF, SRC_RF, SRC_LATE, random_vector(MIX_NORMAL),
          random_vector(MIX_NORMAL), 0);
    step();
    step();
    issue(FMA0, OP_FMUL, RM_RNE, 1'b0, SRC_RF, SRC_RF, SRC_RF, random_vector(MIX_NORMAL),
          random_vector(MIX_NORMAL), 0);
    step();
    step();
    issue(FMA0, OP_FADD, RM_RNE, 1'b0, SRC_RF, SRC_RF, SRC_LATE, random_vector(MIX_NORMAL), 0, 0);
    step();
    steps(8);
    check_errors("valid late forms", 6'd0, 0);

    // late on FMUL and code 5, which do not use c, is ignored. The short add two cycles earlier
    // would break the rule for a consumer of c.
    for (int index = 0; index < 2; index++) begin
      issue(FMA1, OP_FADD, RM_RNE, 1'b0, SRC_RF, SRC_RF, SRC_RF, random_vector(MIX_NORMAL), 0,
            random_vector(MIX_NORMAL));
      step();
      step();
      a = random_vector(MIX_NORMAL);
      b = random_vector(MIX_NORMAL);
      issue(FMA1, index == 0 ? OP_FMUL : OP_FMUL_RESERVED, RM_RDN, 1'b0, SRC_RF, SRC_RF, SRC_LATE,
            a, b, random_vector(MIX_NORMAL));
      vector_operation(FMA1, OP_FMUL, RM_RDN, a, b, 0, data, flags);
      expect_result($sformatf("late source on operation code %0d is ignored", 4 + index), FMA1,
                    cycle + 6, data, 8'hFF);
      step();
      steps(6);
    end
    expectations_done();
    check_errors("late source on an operation that does not use c", 6'd0, 0);

    // A vector consumer on every operand, reading stage 1 of every bus that holds a scalar
    // result, one per cycle. The bus's own pipe issues scalar operations until its own
    // consumers, which come last so that their vector results arrive after the sweep.
    for (int bus = 0; bus < 4; bus++) begin
      int consumer_pipe [$];
      int consumer_operand [$];
      int consumer;
      int pipe;
      logic [3:0] source [3];
      for (int pass = 0; pass < 2; pass++) begin
        for (int other = 0; other < 4; other++) begin
          if ((other == bus) == (pass == 1)) begin
            for (int operand = 0; operand < ((other < ADD0) ? 3 : 2); operand++) begin
              consumer_pipe.push_back(other);
              consumer_operand.push_back(operand);
            end
          end
        end
      end
      for (int index = 0; index < consumer_pipe.size() + 6; index++) begin
        consumer = index - ((bus < ADD0) ? 6 : 4);
        if (consumer >= 0 && consumer < consumer_pipe.size()) begin
          pipe = consumer_pipe[consumer];
          source = '{SRC_RF, SRC_RF, SRC_RF};
          source[consumer_operand[consumer]] = SRC_STAGE1 + 4'(bus);
          issue(pipe, (pipe < ADD0) ? OP_FMA : 3'd0, RM_RNE, 1'b0, source[0], source[1],
                source[2], random_vector(MIX_NORMAL), random_vector(MIX_NORMAL),
                random_vector(MIX_NORMAL));
        end
        if (!stim[bus].valid) begin
          issue(bus, (bus < ADD0) ? OP_FMUL : 3'd0, RM_RNE, 1'b1, SRC_RF, SRC_RF, SRC_RF,
                random_vector(MIX_NORMAL), random_vector(MIX_NORMAL), 0);
        end
        step();
      end
      steps(8);
    end
    check_errors("vector consumer on every operand of every bus holding a scalar result",
                 6'b000100, 40);

    // A vector consumer on every operand reading the buffer with no read requested, one per cycle
    for (int pipe = 0; pipe < 4; pipe++) begin
      for (int operand = 0; operand < ((pipe < ADD0) ? 3 : 2); operand++) begin
        logic [3:0] source [3];
        source = '{SRC_RF, SRC_RF, SRC_RF};
        source[operand] = SRC_LDB;
        issue(pipe, (pipe < ADD0) ? OP_FMA : 3'd1, RM_RTZ, 1'b0, source[0], source[1], source[2],
              random_vector(MIX_NORMAL), random_vector(MIX_NORMAL), random_vector(MIX_NORMAL));
        step();
      end
    end
    check_errors("buffer operand with no read requested on every operand", 6'b100000, 10);

    // Buffer errors of all three kinds, apart
    load(6'd1, 8'h01, random_vector(MIX_NORMAL));
    step();
    steps(10);
    load(6'd1, 8'h03, random_vector(MIX_NORMAL));
    step();
    steps(10);
    buffer_read(6'd2, 1'b0);
    step();
    steps(10);
    issue(ADD0, 3'd0, RM_RNE, 1'b1, SRC_LDB, SRC_RF, 4'd0, 0, 0, 0);
    step();
    steps(10);
    check_errors("buffer overwrite, read and lane errors", 6'b111000, 3);

    // Random traffic with errors
    traffic(80, 10, 25, 40, 45, 4'hF);
    steps(400);
    traffic_off();
    audit_registers("random errors");
  endtask

  // Scan test enable held high in traffic

  logic [3:0][255:0] last_open_data;

  task automatic test_test_mode();
    test_mode_run = 1'b1;
    start_up();
    traffic(70, 0, 25, 40, 45, 4'hF);
    steps(60);
    traffic_off();
    steps(8);

    test_mode = 1'b1;
    results_only = 1'b1;
    fresh_sources = 1'b1;
    traffic(80, 0, 25, 40, 45, 4'hF);
    steps(400);
    traffic_off();
    steps(8);
    last_open_data = res_data;
    step();
    test_mode = 1'b0;

    // The result registers hold whatever the open gates loaded last
    steps(2);
    bus_data = res_data;
    bus_flags = res_flags;
    bus_tag = res_tag;
    bus_scalar = res_scalar;
    bus_data_prev = last_open_data;
    bus_scalar_prev = res_scalar;
    stage2_held = '1;
    results_only = 1'b0;
    fresh_sources = 1'b0;
    steps(2);
    traffic(70, 0, 25, 40, 45, 4'hF);
    steps(100);
    traffic_off();
    audit_registers("after test_mode");
  endtask

  // Run selection

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end else begin
      void'($urandom(1));
    end
    release_jitter = $test$plusargs("release_jitter");
    if (!$value$plusargs("bypass_depth=%d", bypass_depth)) begin
      bypass_depth = 1;
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period_ps = int'(period_ns * 1000.0);
    end
    core_high_ps = core_period_ps / 2;
    core_low_ps = core_period_ps - core_high_ps;
    model_init();
    other_slave_wait = 1'b0;

    case (test_name)
      "directed": test_directed();
      "workload": test_workload();
      "idle": test_idle();
      "scalar": test_scalar();
      "random": test_random();
      "ldb": test_ldb();
      "ahb": test_ahb();
      "core_reset": test_core_reset();
      "hclk_reset": test_hclk_reset();
      "snapshot_reset": test_snapshot_reset();
      "policy": test_policy();
      "protocol": test_protocol();
      "test_mode": test_test_mode();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    expectations_done();
    run_end = 1'b1;
    #0.001;
    if (release_jitter) begin
      $display("late releases of ld_ready %0d", late_releases);
    end
    $display("cycles %0d", cycle);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
