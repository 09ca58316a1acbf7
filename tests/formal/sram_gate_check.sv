// ============================================================================
// sram_gate_check.sv : SRAM wrapper against a copy with a changed gate
// ============================================================================

module sram_gate_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        cs,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata
);

  sram_512x32 u_original (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .cs        (cs),
    .we        (we),
    .addr      (addr),
    .wdata     (wdata),
    .rdata     ()
  );

  sram_512x32_mutant u_mutant (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .cs        (cs),
    .we        (we),
    .addr      (addr),
    .wdata     (wdata),
    .rdata     ()
  );

  // ==========================================================================
  // Start state
  // ==========================================================================

  logic original_open;
  logic mutant_open;

  assign original_open = u_original.u_clock_gate.u_gate.enable_latched;
  assign mutant_open   = u_mutant.u_clock_gate.u_gate.enable_latched;

  // Both macros start alike and deselected, while the wrappers' flops and
  // latches start free. A macro that powers up with its select sampled low
  // reads or writes at its first falling clock edge, which the two gates
  // may pass at different times, so that start is left out.
  logic first_edge = 1'b1;

  always_ff @(posedge clk) begin
    first_edge <= 1'b0;
  end

  always_comb begin
    if (first_edge) begin
      assume (u_original.u_macro.csb0_reg);
      assume (u_mutant.u_macro.csb0_reg);
      assume (u_original.u_macro.web0_reg == u_mutant.u_macro.web0_reg);
      assume (u_original.u_macro.wmask0_reg == u_mutant.u_macro.wmask0_reg);
      assume (u_original.u_macro.addr0_reg == u_mutant.u_macro.addr0_reg);
      assume (u_original.u_macro.din0_reg == u_mutant.u_macro.din0_reg);
    end
  end

  // ==========================================================================
  // Claims
  // ==========================================================================

  // Every macro pin but the clock is the same.
  always_comb begin
    assert (u_original.chip_select_n == u_mutant.chip_select_n);
    assert (u_original.write_enable_n == u_mutant.write_enable_n);
  end

  // The gate latches its enable while clk is low, so a macro takes the edge
  // of clk exactly when its latch is open. An edge that one macro takes
  // alone finds the macro deselected.
  always_ff @(posedge clk) begin
    if (original_open != mutant_open) begin
      assert (u_original.chip_select_n);
    end
  end

  // The sampled port state is the same wherever a select is sampled.
  always_comb begin
    assert (u_original.u_macro.csb0_reg == u_mutant.u_macro.csb0_reg);
    if (!u_original.u_macro.csb0_reg) begin
      assert (u_original.u_macro.web0_reg == u_mutant.u_macro.web0_reg);
      assert (u_original.u_macro.wmask0_reg == u_mutant.u_macro.wmask0_reg);
      assert (u_original.u_macro.addr0_reg == u_mutant.u_macro.addr0_reg);
      assert (u_original.u_macro.din0_reg == u_mutant.u_macro.din0_reg);
    end
  end

  // A read or write takes place at the falling edge of the macro clock with
  // the select sampled low. Each one of either macro is taken by the other
  // at the same edge.
  always_ff @(negedge clk) begin
    if (original_open && !u_original.u_macro.csb0_reg) begin
      assert (mutant_open);
    end
    if (mutant_open && !u_mutant.u_macro.csb0_reg) begin
      assert (original_open);
    end
  end

endmodule
