// ============================================================================
// crossing_delay.v : crossing wire with a free delay
// ============================================================================

module crossing_delay #(
  parameter STEPS = 10
) (
  input  wire launch,
  input  wire follow,
  output wire arrive
);

  (* gclk *) reg step;

  reg       held;
  reg [4:0] age = 5'd0;

  // The far end takes the new value at any step the solver picks, and at
  // the latest once the change is STEPS steps old. A pulse shorter than the
  // delay may be lost, as it can be at a synchronizer.
  assign arrive = (follow || age >= STEPS) ? launch : held;

  always @(posedge step) begin
    held <= arrive;
    age  <= (arrive != launch) ? age + 5'd1 : 5'd0;
  end

endmodule
