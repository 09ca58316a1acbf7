// ============================================================================
// port_trace_top.sv : bench wrapper that records every port by cycle
// ============================================================================

`timescale 1ns / 1ps

module port_trace_top;

  sabha_bf_tb bench ();

  // ==========================================================================
  // Trace file
  // ==========================================================================

  int     trace_file;
  string  trace_path;
  longint core_edges = 0;
  longint reg_edges  = 0;

  initial begin
    if (!$value$plusargs("trace=%s", trace_path)) begin
      $display("PORT TRACE FAIL no +trace=FILE");
      $finish;
    end
    trace_file = $fopen(trace_path, "w");
    if (trace_file == 0) begin
      $display("PORT TRACE FAIL cannot write %s", trace_path);
      $finish;
    end
  end

  final $fclose(trace_file);

  // ==========================================================================
  // Samples
  // ==========================================================================

  // Each line holds the values that the rising edge samples. The ports of the
  // register interface go with clk_reg, every other port with clk_core.
  always @(posedge bench.dut.clk_core) begin
    $fdisplay(trace_file, "core %0d %b %b %b %h %h %b %b %h %h %b %b %b %h %h",
              core_edges,
              bench.dut.rst_core_n,
              bench.dut.stave_tvalid,
              bench.dut.stave_tready,
              bench.dut.stave_tdata,
              bench.dut.stave_tuser,
              bench.dut.beam_tvalid,
              bench.dut.beam_tready,
              bench.dut.beam_tdata,
              bench.dut.beam_tuser,
              bench.dut.beam_tlast,
              bench.dut.scan_en,
              bench.dut.scan_mode,
              bench.dut.scan_in,
              bench.dut.scan_out);
    core_edges++;
  end

  always @(posedge bench.dut.clk_reg) begin
    $fdisplay(trace_file, "reg %0d %b %b %b %h %h %b %h",
              reg_edges,
              bench.dut.rst_reg_n,
              bench.dut.reg_req,
              bench.dut.reg_we,
              bench.dut.reg_addr,
              bench.dut.reg_wdata,
              bench.dut.reg_ack,
              bench.dut.reg_rdata);
    reg_edges++;
  end

endmodule
