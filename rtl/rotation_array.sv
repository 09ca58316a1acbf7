// ============================================================================
// rotation_array.sv : rotation lanes with one clock gate each
// ============================================================================

module rotation_array #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic [31:0]           snap_word,
  input  logic                  lane_reload,
  input  logic                  lane_last,
  input  logic [LANES-1:0]      lane_valid,
  input  logic [LANES-1:0]      lane_use,
  input  logic [LANES-1:0]      start_load,
  input  logic [23:0]           start_phase,
  input  logic [23:0]           start_step,
  input  logic [23:0]           start_curv,
  output logic [LANES*32-1:0]   lane_result,
  output logic [LANES-1:0]      lane_result_valid
);

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane

    logic busy;
    logic markers_set;
    logic clock_enable;
    logic gate_enable;
    logic lane_clk;

    // A lane without a beam stays clocked until its last valid word has left its pipeline.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        clock_enable <= 1'b1;
      end else begin
        clock_enable <= lane_use[lane] | busy;
      end
    end

    // In reset the lane is clocked only while one of its registers with a
    // reset is set. A simulation that starts in reset gives each register
    // its reset at a clock edge, so one edge clears them all and the gate
    // then shuts, while the data registers, which have no reset, hold.
    assign gate_enable = rst_n ? clock_enable : markers_set;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (test_enable),
      .gated_clk   (lane_clk)
    );

    rotation_lane u_lane (
      .clk          (lane_clk),
      .rst_n        (rst_n),
      .word         (snap_word),
      .reload       (lane_reload),
      .last         (lane_last),
      .valid        (lane_valid[lane]),
      .start_load   (start_load[lane]),
      .start_phase  (start_phase),
      .start_step   (start_step),
      .start_curv   (start_curv),
      .result       (lane_result[lane*32 +: 32]),
      .result_valid (lane_result_valid[lane]),
      .busy         (busy),
      .markers_set  (markers_set)
    );

    // The first edge of a reset clears every marker, and the gate then shuts.
    property shut_in_reset;
      @(negedge clk) disable iff ($isunknown({rst_n, gate_enable, markers_set}))
        !rst_n |-> !(gate_enable || markers_set);
    endproperty
    assert property (shut_in_reset)
      else $error("rotation_array: lane clock runs on in reset");

  end

endmodule
