// ============================================================================
// reg_latency_tb.sv : register handshake latency at 10 ns
// ============================================================================

`timescale 1ns / 1ps

module reg_latency_tb;

  localparam longint CORE_PERIOD_PS = 10_000;
  localparam longint REG_PERIOD_PS  = 40_000;
  localparam int     PAIRS          = 6;
  localparam int     EDGE_LIMIT     = 12;
  localparam int     RESET_EDGES    = 4;
  localparam int     MAX_ERRORS     = 8;

  // Phase of each clk_reg rising edge after the clk_core rising edge before
  // it. Phase 0 puts both edges in one time step, and the two phases next to
  // it place the clk_reg edge 1 ps after and before a clk_core edge.
  localparam int     PHASES                  = 10;
  localparam longint PHASE_PS [0:PHASES - 1] = '{0, 1, 1_250, 2_500, 3_750, 5_000,
                                                 6_250, 7_500, 8_750, 9_999};

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic        clk_core     = 1'b0;
  logic        rst_core_n   = 1'b0;
  logic        clk_reg      = 1'b0;
  logic        rst_reg_n    = 1'b0;
  wire         stave_tready;
  wire         beam_tvalid;
  wire  [31:0] beam_tdata;
  wire  [6:0]  beam_tuser;
  wire         beam_tlast;
  logic        reg_req      = 1'b0;
  logic        reg_we       = 1'b0;
  logic [15:0] reg_addr     = '0;
  logic [31:0] reg_wdata    = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [8:0]  scan_out;

  sabha_bf dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .stave_tvalid (1'b0),
    .stave_tready (stave_tready),
    .stave_tdata  (32'd0),
    .stave_tuser  (5'd0),
    .beam_tvalid  (beam_tvalid),
    .beam_tready  (1'b1),
    .beam_tdata   (beam_tdata),
    .beam_tuser   (beam_tuser),
    .beam_tlast   (beam_tlast),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (9'd0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int errors    = 0;
  int min_edges = 3;
  int max_edges = 4;

  function automatic void fail(input string reason);
    errors++;
    $display("TEST FAIL %s (at %0t)", reason, $time);
    if (errors >= MAX_ERRORS) begin
      $display("TEST FAIL %0d errors, run stopped", errors);
      $fatal(1, "register latency test stopped");
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("TEST PASS");
      $finish;
    end
    $display("TEST FAIL %0d errors", errors);
    $fatal(1, "register latency test failed");
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clk_core rises at 5 ns and every 10 ns after
  initial forever #(CORE_PERIOD_PS / 2000.0) clk_core = ~clk_core;

  // A change of phase stretches one clk_reg low time, which the asynchronous
  // port allows.
  longint reg_phase_ps = PHASE_PS[0];

  function automatic longint phase_of(input longint time_ps);
    return (time_ps - CORE_PERIOD_PS / 2) % CORE_PERIOD_PS;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  initial begin
    longint rise_ps;
    longint shift_ps;

    rise_ps = CORE_PERIOD_PS / 2 + reg_phase_ps;
    forever begin
      #((rise_ps - now_ps()) / 1000.0);
      clk_reg = 1'b1;
      #(REG_PERIOD_PS / 2000.0);
      clk_reg = 1'b0;
      rise_ps += REG_PERIOD_PS;
      shift_ps = (reg_phase_ps - phase_of(rise_ps) + CORE_PERIOD_PS) % CORE_PERIOD_PS;
      rise_ps += shift_ps;
    end
  end

  // ==========================================================================
  // One access
  // ==========================================================================

  int rise_min, rise_max, fall_min, fall_max;

  // Each latency is counted in clk_reg rising edges, from the edge that
  // captures the request to the first edge after which reg_ack is high, and
  // from the edge that first sees reg_req low to the first edge after which
  // reg_ack is low. Inputs change at falling edges.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        input logic [31:0] expected, input logic [31:0] read_mask);
    int edges;

    @(negedge clk_reg);
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack is %b before a request", reg_ack));
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;

    // Capture edge, then the rise
    @(posedge clk_reg);
    edges = 0;
    do begin
      @(posedge clk_reg);
      edges++;
      @(negedge clk_reg);
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) fail($sformatf("reg_ack is %b", reg_ack));
    end while (reg_ack !== 1'b1 && edges < EDGE_LIMIT);
    rise_min = edges < rise_min ? edges : rise_min;
    rise_max = edges > rise_max ? edges : rise_max;
    if (edges < min_edges || edges > max_edges) begin
      fail($sformatf("reg_ack rose %0d clk_reg edges after the capture of %s 0x%04h at phase %0d ps, expected %0d to %0d",
                     edges, write ? "write" : "read", address, reg_phase_ps, min_edges, max_edges));
    end
    if (!write && (reg_rdata & read_mask) !== (expected & read_mask)) begin
      fail($sformatf("read of 0x%04h gave 0x%08h, expected 0x%08h under mask 0x%08h",
                     address, reg_rdata, expected, read_mask));
    end

    // Request falls while reg_ack is high, then the fall of reg_ack
    reg_req = 1'b0;
    reg_we  = $urandom_range(1);
    reg_addr  = $urandom;
    reg_wdata = $urandom;
    @(posedge clk_reg);
    edges = 0;
    do begin
      @(posedge clk_reg);
      edges++;
      @(negedge clk_reg);
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) fail($sformatf("reg_ack is %b", reg_ack));
    end while (reg_ack !== 1'b0 && edges < EDGE_LIMIT);
    fall_min = edges < fall_min ? edges : fall_min;
    fall_max = edges > fall_max ? edges : fall_max;
    if (edges < min_edges || edges > max_edges) begin
      fail($sformatf("reg_ack fell %0d clk_reg edges after reg_req fell, %s 0x%04h at phase %0d ps, expected %0d to %0d",
                     edges, write ? "write" : "read", address, reg_phase_ps, min_edges, max_edges));
    end
  endtask

  // ==========================================================================
  // Accesses at every phase
  // ==========================================================================

  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_BEAM_START    = 16'h0004;
  localparam logic [15:0] ADDR_ZONE_BOUNDARY = 16'h0010;
  localparam logic [15:0] ADDR_ZONE_CURV     = 16'h0020;

  initial begin
    logic [31:0] value;
    logic [15:0] address;
    logic [31:0] mask;
    int          accesses;

    accesses = 0;
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("min_edges=%d", min_edges));
    void'($value$plusargs("max_edges=%d", max_edges));

    // Both resets, released on their own clocks
    repeat (RESET_EDGES) @(posedge clk_reg);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    repeat (RESET_EDGES) @(posedge clk_reg);

    for (int phase = 0; phase < PHASES; phase++) begin
      reg_phase_ps = PHASE_PS[phase];
      repeat (2) @(posedge clk_reg);
      if (phase_of(now_ps()) != reg_phase_ps) begin
        fail($sformatf("clk_reg edge at phase %0d ps, expected %0d ps", phase_of(now_ps()), reg_phase_ps));
      end
      rise_min = EDGE_LIMIT;
      rise_max = 0;
      fall_min = EDGE_LIMIT;
      fall_max = 0;

      // Read of ID, then a write and read back of each register
      access(1'b0, ADDR_ID, '0, 32'h5AB0_0000, 32'hFFFF_0000);
      accesses++;
      for (int pair = 0; pair < PAIRS; pair++) begin
        case (pair % 3)
          0:       begin address = ADDR_BEAM_START;                  mask = 32'h00FF_FFFF; end
          1:       begin address = ADDR_ZONE_BOUNDARY + phase + pair; mask = 32'h0000_FFFF; end
          default: begin address = ADDR_ZONE_CURV + phase + pair;     mask = 32'h00FF_FFFF; end
        endcase
        value = $urandom;
        access(1'b1, address, value, '0, '0);
        repeat ($urandom_range(2)) @(posedge clk_reg);
        access(1'b0, address, '0, value, mask);
        accesses += 2;
      end
      $display("phase %5d ps: reg_ack rose after %0d to %0d edges, fell after %0d to %0d edges",
               reg_phase_ps, rise_min, rise_max, fall_min, fall_max);
    end

    $display("accesses %0d at %0d phases, range %0d to %0d clk_reg edges", accesses, PHASES, min_edges, max_edges);
    finish_run();
  end

  // Watchdog
  initial begin
    #1ms;
    fail("watchdog, the run did not end");
    finish_run();
  end

endmodule
