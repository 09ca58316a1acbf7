// ============================================================================
// sram_512x32.sv : single-port wrapper around the 512x32 SRAM macro
// ============================================================================

module sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        cs,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        select;
  logic        select_q;
  logic        chip_select_n;
  logic        write_enable_n;
  logic        gate_enable;
  logic        macro_clk;

  // Port 0 control
  assign select         = cs & ~test_mode;
  assign chip_select_n  = ~select;
  assign write_enable_n = ~we;

  // ========================================================================
  // Macro clock gate
  // ========================================================================

  // The macro draws the same energy on every clock edge, selected or not, so
  // its clock runs only at the edge of each access and at the edge after the
  // last access of a run, which takes the select high again. A macro that
  // stopped at its last access would stay selected in its read or write
  // phase. Scan mode deselects the macro and keeps its clock running.
  //
  // select_q has no reset, so that the gate shuts in reset. Every request
  // behind cs comes from registers with a reset, so the select is low in
  // reset (from the first edge in a simulation that starts in reset), and
  // select_q follows one edge later. A macro that was selected when the
  // reset came still gets its deselecting edge. A reset on select_q would
  // either hold the gate open for the whole reset or stop a selected macro.
  always_ff @(posedge clk) begin
    select_q <= select;
  end

  assign gate_enable = select | select_q;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (macro_clk)
  );

  // The edge before each stop deselects the macro. The property reads the
  // values sampled at each edge of clk: the gate was open at the last edge
  // and is shut at this one, so the select taken at the last edge was low.
  property deselected_before_stop;
    @(posedge clk) disable iff (!rst_n)
      ($past(gate_enable | test_mode) && !(gate_enable | test_mode)) |-> $past(chip_select_n);
  endproperty
  assert property (deselected_before_stop)
    else $error("sram_512x32: macro clock stops while the macro is selected");

  // The gate shuts at the second edge of a reset. The property reads the
  // falling edges, so that in a simulation that starts in reset the request
  // registers have had their first rising edge.
  property shut_in_reset;
    @(negedge clk) disable iff ($isunknown({rst_n, gate_enable}))
      !rst_n |=> (rst_n || !gate_enable);
  endproperty
  assert property (shut_in_reset)
    else $error("sram_512x32: macro clock runs on in reset");

  // Port 1 is tied off. Its clock, select and low address pins are on the
  // macro's outer edge and must still be connected in the layout.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (macro_clk),
    .csb0   (chip_select_n),
    .web0   (write_enable_n),
    .wmask0 (4'hF),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (rdata),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

endmodule
