// ============================================================================
// kit_cells.sv : cycle models of the kit cells that the RTL places
// ============================================================================

// The kit's own model of the clock gate drives its latch from a separate
// inverter on CLK. In the cycle-based simulator that latch can take an enable
// that changes at the same rising edge, which the cell never does, so the
// project's RTL simulations use this model of the cell's function instead.
module sky130_fd_sc_hd__sdlclkp_4 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// Tie cell of the revision field
module sky130_fd_sc_hd__conb_1 (
  output wire HI,
  output wire LO
);

  assign HI = 1'b1;
  assign LO = 1'b0;

endmodule
