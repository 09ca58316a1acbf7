// ============================================================================
// revision_tie.sv : revision field driven by placed tie cells
// ============================================================================

module revision_tie #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] revision
);

  // One tie cell a bit, so that a revision can move a bit's net to the
  // other tie output with a change of metal alone.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    logic tie_high;
    logic tie_low;

    sky130_fd_sc_hd__conb_1 u_tie (
      .HI (tie_high),
      .LO (tie_low)
    );

    if (VALUE[bit_index]) begin : g_high
      assign revision[bit_index] = tie_high;
    end else begin : g_low
      assign revision[bit_index] = tie_low;
    end
  end

endmodule
