// ============================================================================
// reset_xcheck_tb.sv : unknown control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD    = 12.5;
  localparam real REG_PERIOD     = 40.01;
  localparam real REG_OFFSET     = 7.301;
  localparam int  BEAM_WORDS     = 128;
  localparam int  POWER_UP       = 4;
  localparam int  RESET_CYCLES   = 8;
  localparam int  REG_TIMEOUT    = 400;
  localparam int  CYCLE_LIMIT    = 40000;
  localparam int  MAX_REPORTS    = 10;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic        clk_core     = 1'b0;
  logic        rst_core_n   = 1'b1;
  logic        clk_reg      = 1'b0;
  logic        rst_reg_n    = 1'b1;
  logic        stave_tvalid = 1'b0;
  wire         stave_tready;
  logic [31:0] stave_tdata  = '0;
  logic [4:0]  stave_tuser  = '0;
  wire         beam_tvalid;
  logic        beam_tready  = 1'b1;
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
    .stave_tvalid (stave_tvalid),
    .stave_tready (stave_tready),
    .stave_tdata  (stave_tdata),
    .stave_tuser  (stave_tuser),
    .beam_tvalid  (beam_tvalid),
    .beam_tready  (beam_tready),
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
  // Clocks
  // ==========================================================================

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #(REG_OFFSET);
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  // ==========================================================================
  // Reset tracking
  // ==========================================================================

  // A domain is judged from the first falling edge that follows a rising
  // edge with its reset pin asserted. The synchronizer clears asynchronously,
  // so its outputs must be known from there on, through every later reset.
  bit core_judged = 1'b0;
  bit reg_judged  = 1'b0;
  bit core_armed  = 1'b0;
  bit reg_armed   = 1'b0;

  always @(posedge clk_core) if (rst_core_n === 1'b0) core_armed <= 1'b1;
  always @(posedge clk_reg)  if (rst_reg_n === 1'b0)  reg_armed  <= 1'b1;

  // ==========================================================================
  // Checks
  // ==========================================================================

  int core_checks    = 0;
  int reg_checks     = 0;
  int faults         = 0;
  int beam_words     = 0;
  int read_acks      = 0;
  int cycle          = 0;

  function automatic void report(input string what);
    faults++;
    if (faults <= MAX_REPORTS)
      $error("RESET XCHECK FAIL %s unknown at %0t (core cycle %0d)", what, $time, cycle);
  endfunction

  always @(negedge clk_core) begin
    cycle++;
    if (core_armed) core_judged = 1'b1;
    if (core_judged) begin
      core_checks++;
      if ($isunknown(stave_tready)) report("stave_tready");
      if ($isunknown(beam_tvalid))  report("beam_tvalid");
      if ($isunknown(beam_tlast))   report("beam_tlast");
      if ($isunknown(beam_tuser))   report("beam_tuser");
      if ($isunknown(scan_out))     report("scan_out");
      if (beam_tvalid === 1'b1 && $isunknown(beam_tdata)) report("beam_tdata with beam_tvalid");
      if (beam_tvalid === 1'b1 && beam_tready) beam_words++;
    end
  end

  bit reading = 1'b0;

  always @(negedge clk_reg) begin
    if (reg_armed) reg_judged = 1'b1;
    if (reg_judged) begin
      reg_checks++;
      if ($isunknown(reg_ack)) report("reg_ack");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) report("reg_rdata with reg_ack");
      if (reg_ack === 1'b1 && reading) read_acks++;
    end
  end

  // ==========================================================================
  // Stave traffic
  // ==========================================================================

  int seed = 1;

  always @(posedge clk_core) begin
    if (stave_tvalid && stave_tready === 1'b1) begin
      stave_tvalid <= 1'b0;
      stave_tuser  <= stave_tuser + 5'd1;
    end
    if (rst_core_n && (!stave_tvalid || stave_tready === 1'b1)) begin
      stave_tvalid <= 1'b1;
      stave_tdata  <= {4'd0, 12'($urandom), 4'd0, 12'($urandom)};
    end
  end

  always @(negedge clk_core) beam_tready <= ($urandom_range(3) != 0);

  // ==========================================================================
  // Register accesses
  // ==========================================================================

  // Four-phase handshake. A reset of the port abandons the access.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data);
    int waited = 0;

    @(negedge clk_reg);
    reading   = !write;
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    while (reg_ack !== 1'b1 && rst_reg_n && waited < REG_TIMEOUT) begin
      @(negedge clk_reg);
      waited++;
    end
    if (waited >= REG_TIMEOUT) $error("RESET XCHECK FAIL no acknowledge for address %h", address);
    reg_req = 1'b0;
    waited  = 0;
    while (reg_ack !== 1'b0 && rst_reg_n && waited < REG_TIMEOUT) begin
      @(negedge clk_reg);
      waited++;
    end
    reading = 1'b0;
  endtask

  task automatic register_traffic();
    access(1'b0, 16'h0000, 32'd0);
    access(1'b1, 16'h0004, 32'h00FC_0100);
    access(1'b0, 16'h0004, 32'd0);
    access(1'b1, 16'h0020, 32'h0000_0100);
    access(1'b0, 16'h0001, 32'd0);
    access(1'b0, 16'h0003, 32'd0);
    access(1'b0, 16'h0055, 32'd0);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic wait_beam_words(input int count);
    int target = beam_words + count;
    while (beam_words < target && cycle < CYCLE_LIMIT) @(negedge clk_core);
    if (beam_words < target) $error("RESET XCHECK FAIL only %0d beam words by core cycle %0d", beam_words, cycle);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Power-up with every register unknown, then both resets
    repeat (POWER_UP) @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_reg);
    #3.1 rst_core_n = 1'b1;
    #5.3 rst_reg_n  = 1'b1;

    // Traffic until a snapshot has left
    register_traffic();
    wait_beam_words(BEAM_WORDS);

    // Core reset alone in mid-traffic
    @(negedge clk_core);
    #2.2 rst_core_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_core);
    #4.1 rst_core_n = 1'b1;
    register_traffic();

    // Register reset alone during an access
    fork
      access(1'b0, 16'h0005, 32'd0);
      begin
        repeat (3) @(posedge clk_reg);
        #6.7 rst_reg_n = 1'b0;
        repeat (RESET_CYCLES) @(negedge clk_reg);
        #1.9 rst_reg_n = 1'b1;
      end
    join
    register_traffic();
    wait_beam_words(BEAM_WORDS);

    $display("core cycles %0d  core checks %0d  reg checks %0d  beam words %0d  read acknowledges %0d",
             cycle, core_checks, reg_checks, beam_words, read_acks);
    if (faults != 0) $error("RESET XCHECK FAIL %0d unknown values", faults);
    else if (read_acks == 0) $error("RESET XCHECK FAIL no read was acknowledged");
    else $display("RESET XCHECK PASS");
    $finish;
  end

endmodule
