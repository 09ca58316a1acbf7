// ============================================================================
// power_idle_tb.sv : idle activity of the routed netlist
// ============================================================================

`timescale 1ns / 1ps

module power_idle_tb;

  localparam real REG_PERIOD    = 40.0;
  localparam real REG_OFFSET    = 7.3;
  localparam int  RESET_CYCLES  = 12;
  localparam int  SETTLE_CYCLES = 1000;
  localparam int  WINDOW_CYCLES = 4000;

  // ==========================================================================
  // Ports of the netlist
  // ==========================================================================

  logic        clk_core   = 1'b0;
  logic        clk_reg    = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n  = 1'b0;

  wire         stave_tready;
  wire         beam_tvalid;
  wire  [31:0] beam_tdata;
  wire  [6:0]  beam_tuser;
  wire         beam_tlast;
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
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     (16'd0),
    .reg_wdata    (32'd0),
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

  // The core period is that of the 100 MHz grade unless +period_ns gives
  // another.
  real core_period = 10.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(REG_OFFSET);
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  // ==========================================================================
  // Reset, settle and window
  // ==========================================================================

  // The window holds whole periods of both clocks, and the activity file
  // counts from the moment that it is opened.
  initial begin
    string activity_file;

    $timeformat(-12, 0, " ps", 0);

    if (!$value$plusargs("saif=%s", activity_file)) begin
      $display("POWER MODE FAIL no +saif=FILE");
      $finish;
    end

    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_reg_n  = 1'b1;
    rst_core_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk_core);

    $dumpfile(activity_file);
    $dumpvars(0, dut);
    $display("POWER WINDOW START %0t", $realtime);
    repeat (WINDOW_CYCLES) @(negedge clk_core);
    $display("POWER WINDOW END %0t", $realtime);
    $finish;
  end

endmodule
