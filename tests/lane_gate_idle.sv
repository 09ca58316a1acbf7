// ============================================================================
// lane_gate_idle.sv : lane clock gates shut while their lane idles
// ============================================================================

module lane_gate_idle #(
  parameter int LANES = 3,
  parameter int DRAIN = 8
) (
  input logic             clk,
  input logic             rst_n,
  input logic [LANES-1:0] lane_use,
  input logic [LANES-1:0] lane_valid
);

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_check

    logic             gate_open;
    logic             reset_ended;
    logic             used;
    logic [DRAIN-1:0] taken;
    logic             may_open;

    // The enable is read by an upward name in the bound rotation_array. Its
    // bound is taken from the array's inputs alone, not from the enable's terms.
    assign gate_open = gen_lane[lane].gate_enable;

    // Lane history over the edges before this one
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        reset_ended <= 1'b1;
        used        <= 1'b0;
        taken       <= '0;
      end else begin
        reset_ended <= 1'b0;
        used        <= lane_use[lane];
        taken       <= {taken[DRAIN-2:0], lane_valid[lane]};
      end
    end

    assign may_open = reset_ended || used || (|taken);

    // The enable at a rising edge decides whether the lane takes that edge.
    always_ff @(posedge clk) begin
      if (rst_n && !may_open) begin
        assert (!gate_open)
          else $error("lane_gate_idle: lane %0d takes an edge with no beam and an empty pipeline", lane);
      end
    end

  end

endmodule

bind rotation_array lane_gate_idle #(
  .LANES (LANES)
) u_lane_gate_idle (
  .clk        (clk),
  .rst_n      (rst_n),
  .lane_use   (lane_use),
  .lane_valid (lane_valid)
);
