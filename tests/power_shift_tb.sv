// ============================================================================
// power_shift_tb.sv : scan shift activity with random patterns
// ============================================================================

`timescale 1ns / 1ps

module power_shift_tb;

  localparam real SHIFT_PERIOD  = 50.0;
  localparam int  CHAINS        = 9;
  localparam int  SETTLE_CYCLES = 800;
  localparam int  WINDOW_CYCLES = 2000;

  // ==========================================================================
  // Ports of the netlist
  // ==========================================================================

  logic        shift_clock = 1'b0;
  logic [8:0]  scan_in     = '0;

  wire         stave_tready;
  wire         beam_tvalid;
  wire  [31:0] beam_tdata;
  wire  [6:0]  beam_tuser;
  wire         beam_tlast;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [8:0]  scan_out;

  // Both clock pins take the tester's shift clock. The resets stay
  // inactive, and scan_mode hands the pins to every clear.
  sabha_bf dut (
    .clk_core     (shift_clock),
    .rst_core_n   (1'b1),
    .clk_reg      (shift_clock),
    .rst_reg_n    (1'b1),
    .stave_tvalid (1'b0),
    .stave_tready (stave_tready),
    .stave_tdata  (32'd0),
    .stave_tuser  (5'd0),
    .beam_tvalid  (beam_tvalid),
    .beam_tready  (1'b0),
    .beam_tdata   (beam_tdata),
    .beam_tuser   (beam_tuser),
    .beam_tlast   (beam_tlast),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     (16'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(SHIFT_PERIOD / 2.0) shift_clock = ~shift_clock;

  // ==========================================================================
  // Random patterns
  // ==========================================================================

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  end

  always @(negedge shift_clock) begin
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] <= 1'($urandom);
  end

  // ==========================================================================
  // Settle and window
  // ==========================================================================

  // The settling shift is longer than every chain, so the window starts with
  // random bits in every flop.
  initial begin
    string activity_file;

    $timeformat(-12, 0, " ps", 0);

    if (!$value$plusargs("saif=%s", activity_file)) begin
      $display("POWER MODE FAIL no +saif=FILE");
      $finish;
    end

    repeat (SETTLE_CYCLES) @(negedge shift_clock);

    $dumpfile(activity_file);
    $dumpvars(0, dut);
    $display("POWER WINDOW START %0t", $realtime);
    repeat (WINDOW_CYCLES) @(negedge shift_clock);
    $display("POWER WINDOW END %0t", $realtime);
    $finish;
  end

endmodule
