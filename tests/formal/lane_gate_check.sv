// ============================================================================
// lane_gate_check.sv : rotation lanes against a copy with changed gating
// ============================================================================

module lane_gate_check #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         test_enable,
  input  logic [23:0]  cfg_beam_start,
  input  logic [23:0]  cfg_beam_spacing,
  input  logic [7:0]   cfg_carrier,
  input  logic [4:0]   cfg_zone_count,
  input  logic [255:0] cfg_zone_boundary,
  input  logic [383:0] cfg_zone_curv,
  input  logic         cfg_ping_pending,
  input  logic         snap_ready,
  input  logic [31:0]  snap_word,
  input  logic         beam_free
);

  // ==========================================================================
  // Block
  // ==========================================================================

  logic             core_rst_n;
  logic             lane_reload;
  logic             lane_last;
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_use;
  logic [LANES-1:0] start_load;
  logic [23:0]      start_phase;
  logic [23:0]      start_step;
  logic [23:0]      start_curv;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_core_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  focus_sequencer #(
    .LANES (LANES)
  ) u_focus_sequencer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .cfg_beam_start    (cfg_beam_start),
    .cfg_beam_spacing  (cfg_beam_spacing),
    .cfg_carrier       (cfg_carrier),
    .cfg_zone_count    (cfg_zone_count),
    .cfg_zone_boundary (cfg_zone_boundary),
    .cfg_zone_curv     (cfg_zone_curv),
    .cfg_ping_pending  (cfg_ping_pending),
    .ping_taken        (),
    .range_count       (),
    .range_zone        (),
    .snap_ready        (snap_ready),
    .snap_rd_en        (),
    .snap_rd_addr      (),
    .snap_release      (),
    .beam_free         (beam_free),
    .beam_claim        (),
    .lane_reload       (lane_reload),
    .lane_last         (lane_last),
    .lane_valid        (lane_valid),
    .lane_use          (lane_use),
    .start_load        (start_load),
    .start_phase       (start_phase),
    .start_step        (start_step),
    .start_curv        (start_curv)
  );

  rotation_array #(
    .LANES (LANES)
  ) u_original (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_enable       (test_enable),
    .snap_word         (snap_word),
    .lane_reload       (lane_reload),
    .lane_last         (lane_last),
    .lane_valid        (lane_valid),
    .lane_use          (lane_use),
    .start_load        (start_load),
    .start_phase       (start_phase),
    .start_step        (start_step),
    .start_curv        (start_curv),
    .lane_result       (),
    .lane_result_valid ()
  );

  rotation_array_mutant #(
    .LANES (LANES)
  ) u_mutant (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_enable       (test_enable),
    .snap_word         (snap_word),
    .lane_reload       (lane_reload),
    .lane_last         (lane_last),
    .lane_valid        (lane_valid),
    .lane_use          (lane_use),
    .start_load        (start_load),
    .start_phase       (start_phase),
    .start_step        (start_step),
    .start_curv        (start_curv),
    .lane_result       (),
    .lane_result_valid ()
  );

  // ==========================================================================
  // Start state
  // ==========================================================================

  // Every flop and latch starts free, and rst_core_n is held for the first
  // two edges of clk.
  logic [1:0] start_edges = 2'd0;

  always_ff @(posedge clk) begin
    if (start_edges != 2'd3) begin
      start_edges <= start_edges + 2'd1;
    end
  end

  always_comb begin
    if (start_edges < 2'd2) begin
      assume (!rst_core_n);
    end
  end

  // ==========================================================================
  // Claims for each lane
  // ==========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_check

    logic        original_open;
    logic        mutant_open;
    logic        one_sided;
    logic        both;
    logic [17:0] original_markers;
    logic [17:0] mutant_markers;
    logic        lane_inputs;
    logic        stale = 1'b1;

    // A lane takes the edge of clk exactly when its gate's latch is open.
    assign original_open = u_original.gen_lane[lane].u_clock_gate.u_gate.enable_latched;
    assign mutant_open   = u_mutant.gen_lane[lane].u_clock_gate.u_gate.enable_latched;
    assign one_sided     = original_open != mutant_open;
    assign both          = original_open && mutant_open;
    assign lane_inputs   = lane_reload || lane_last || lane_valid[lane] || start_load[lane];

    assign original_markers = {
      u_original.gen_lane[lane].u_lane.reload_q, u_original.gen_lane[lane].u_lane.last_q,
      u_original.gen_lane[lane].u_lane.valid_q, u_original.gen_lane[lane].u_lane.first_0,
      u_original.gen_lane[lane].u_lane.last_0, u_original.gen_lane[lane].u_lane.valid_0,
      u_original.gen_lane[lane].u_lane.first_1, u_original.gen_lane[lane].u_lane.last_1,
      u_original.gen_lane[lane].u_lane.valid_1, u_original.gen_lane[lane].u_lane.first_2,
      u_original.gen_lane[lane].u_lane.last_2, u_original.gen_lane[lane].u_lane.valid_2,
      u_original.gen_lane[lane].u_lane.first_3, u_original.gen_lane[lane].u_lane.last_3,
      u_original.gen_lane[lane].u_lane.valid_3, u_original.gen_lane[lane].u_lane.last_4,
      u_original.gen_lane[lane].u_lane.valid_4, u_original.gen_lane[lane].u_lane.result_valid};

    assign mutant_markers = {
      u_mutant.gen_lane[lane].u_lane.reload_q, u_mutant.gen_lane[lane].u_lane.last_q,
      u_mutant.gen_lane[lane].u_lane.valid_q, u_mutant.gen_lane[lane].u_lane.first_0,
      u_mutant.gen_lane[lane].u_lane.last_0, u_mutant.gen_lane[lane].u_lane.valid_0,
      u_mutant.gen_lane[lane].u_lane.first_1, u_mutant.gen_lane[lane].u_lane.last_1,
      u_mutant.gen_lane[lane].u_lane.valid_1, u_mutant.gen_lane[lane].u_lane.first_2,
      u_mutant.gen_lane[lane].u_lane.last_2, u_mutant.gen_lane[lane].u_lane.valid_2,
      u_mutant.gen_lane[lane].u_lane.first_3, u_mutant.gen_lane[lane].u_lane.last_3,
      u_mutant.gen_lane[lane].u_lane.valid_3, u_mutant.gen_lane[lane].u_lane.last_4,
      u_mutant.gen_lane[lane].u_lane.valid_4, u_mutant.gen_lane[lane].u_lane.result_valid};

    // Markers, and with them result_valid, are the same out of reset.
    always_comb begin
      if (start_edges >= 2'd2 && core_rst_n) begin
        assert (original_markers == mutant_markers);
      end
    end

    // An edge that one copy takes alone finds the lane empty and its
    // inputs low, so it loads no marker and no start value and leaves the
    // result register alone.
    always_ff @(posedge clk) begin
      if (start_edges >= 2'd2 && one_sided) begin
        assert (!lane_inputs);
        assert (original_markers == '0);
      end
    end

    // The data registers of the copies may part only at such an edge, and
    // are taken as parted from the start. The phase, step and curvature are
    // reloaded, and the pipeline refilled, before first_3 restarts the
    // accumulator, because the markers between them bar such an edge. The
    // result is then loaded with last_4 from an accumulation that no such
    // edge has touched.
    always_ff @(posedge clk) begin
      if (one_sided) begin
        stale <= 1'b1;
      end else if (both && u_original.gen_lane[lane].u_lane.first_3) begin
        stale <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (start_edges >= 2'd2 && both && u_original.gen_lane[lane].u_lane.last_4) begin
        assert (!stale);
      end
    end

  end

endmodule
