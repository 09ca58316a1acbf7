// ============================================================================
// scan_shift_tb.sv : shift a pattern through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS      = 9;
  localparam int  CORE_CHAINS = 8;
  localparam int  EXTRA_BITS  = 64;
  localparam real PERIOD      = 50.0;
  localparam real REG_OFFSET  = 17.0;

  // ==========================================================================
  // Ports of the netlist
  // ==========================================================================

  logic        clk_core = 1'b0;
  logic        clk_reg  = 1'b0;
  logic [8:0]  scan_in  = '0;
  logic [8:0]  scan_out;

  logic        stave_tready;
  logic        beam_tvalid;
  logic [31:0] beam_tdata;
  logic [6:0]  beam_tuser;
  logic        beam_tlast;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // Resets stay inactive, and scan_mode hands the pins to every clear.
  sabha_bf dut (
    .clk_core     (clk_core),
    .rst_core_n   (1'b1),
    .clk_reg      (clk_reg),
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

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #(PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #(REG_OFFSET);
    forever #(PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  // ==========================================================================
  // Chains and patterns
  // ==========================================================================

  int     length [CHAINS];
  bit     inverted [CHAINS];
  int     pattern_bits;
  bit     pattern [CHAINS][];
  int     compared [CHAINS];
  int     mismatches [CHAINS];
  int     seed = 1;
  bit     ready = 1'b0;

  initial begin
    int chains;
    int value;
    bit complete = 1'b1;

    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $display("SCAN SHIFT FAIL expected +chains=%0d", CHAINS);
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("inverted%0d=%%d", chain), value)) begin
        $display("SCAN SHIFT FAIL no length for chain %0d", chain);
        complete = 1'b0;
      end
      inverted[chain] = value[0];
    end
    if (!complete) $finish;

    pattern_bits = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (length[chain] > pattern_bits) pattern_bits = length[chain];
    pattern_bits += EXTRA_BITS;

    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[pattern_bits];
      foreach (pattern[chain][bit_index]) pattern[chain][bit_index] = 1'($urandom);
    end
    ready = 1'b1;
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // Each falling edge first judges the output of the last rising edge, then
  // drives the next bit. Bit n enters the first flop at rising edge n + 1
  // and reaches scan_out after rising edge n + length.
  task automatic shift_edge(input int chain, input int edge_index);
    int bit_index;
    bit expected;

    bit_index = edge_index - length[chain];
    if (bit_index >= 0 && bit_index < pattern_bits) begin
      expected = pattern[chain][bit_index] ^ inverted[chain];
      compared[chain]++;
      if (scan_out[chain] !== expected) begin
        if (mismatches[chain] < 5)
          $display("SCAN SHIFT FAIL chain %0d bit %0d: scan_out %b, expected %b",
                   chain, bit_index, scan_out[chain], expected);
        mismatches[chain]++;
      end
    end
    scan_in[chain] = (edge_index < pattern_bits) ? pattern[chain][edge_index] : 1'b0;
  endtask

  int core_edges = 0;
  int reg_edges  = 0;

  always @(negedge clk_core) begin
    if (ready) begin
      for (int chain = 0; chain < CORE_CHAINS; chain++) shift_edge(chain, core_edges);
      core_edges++;
    end
  end

  always @(negedge clk_reg) begin
    if (ready) begin
      shift_edge(CORE_CHAINS, reg_edges);
      reg_edges++;
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  initial begin
    bit failed = 1'b0;

    wait (ready);
    wait (core_edges > 2 * pattern_bits && reg_edges > 2 * pattern_bits);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d  length %4d  bits compared %4d  mismatches %0d",
               chain, length[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] != pattern_bits) failed = 1'b1;
    end
    if (failed) $display("SCAN SHIFT FAIL");
    else        $display("SCAN SHIFT PASS %0d chains, %0d bits each", CHAINS, pattern_bits);
    $finish;
  end

endmodule
