// ============================================================================
// lane_clock_check.sv : rotation lanes against a copy with extra lane edges
// ============================================================================

module lane_clock_check #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_core_n,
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
    .test_enable       (1'b0),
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
    .test_enable       (1'b0),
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

    logic       original_open;
    logic       mutant_open;
    logic       one_sided;
    logic       both;
    logic [6:0] original_valid;
    logic [6:0] mutant_valid;
    logic       original_reload;
    logic       mutant_reload;
    logic       original_first;
    logic       mutant_first;
    logic       original_last;
    logic       mutant_last;
    logic       original_load;
    logic       mutant_load;
    logic [3:0] result_recent = 4'd0;

    // A lane takes the edge of clk exactly when its gate's latch is open.
    assign original_open = u_original.gen_lane[lane].u_clock_gate.u_gate.enable_latched;
    assign mutant_open   = u_mutant.gen_lane[lane].u_clock_gate.u_gate.enable_latched;
    assign one_sided     = original_open != mutant_open;
    assign both          = original_open && mutant_open;

    assign original_valid = {
      u_original.gen_lane[lane].u_lane.valid_q, u_original.gen_lane[lane].u_lane.valid_0,
      u_original.gen_lane[lane].u_lane.valid_1, u_original.gen_lane[lane].u_lane.valid_2,
      u_original.gen_lane[lane].u_lane.valid_3, u_original.gen_lane[lane].u_lane.valid_4,
      u_original.gen_lane[lane].u_lane.result_valid};
    assign mutant_valid = {
      u_mutant.gen_lane[lane].u_lane.valid_q, u_mutant.gen_lane[lane].u_lane.valid_0,
      u_mutant.gen_lane[lane].u_lane.valid_1, u_mutant.gen_lane[lane].u_lane.valid_2,
      u_mutant.gen_lane[lane].u_lane.valid_3, u_mutant.gen_lane[lane].u_lane.valid_4,
      u_mutant.gen_lane[lane].u_lane.result_valid};

    assign original_reload = u_original.gen_lane[lane].u_lane.reload_q;
    assign mutant_reload   = u_mutant.gen_lane[lane].u_lane.reload_q;
    assign original_first  = u_original.gen_lane[lane].u_lane.first_3;
    assign mutant_first    = u_mutant.gen_lane[lane].u_lane.first_3;
    assign original_last   = u_original.gen_lane[lane].u_lane.last_4;
    assign mutant_last     = u_mutant.gen_lane[lane].u_lane.last_4;
    assign original_load   = original_open && original_last;
    assign mutant_load     = mutant_open && mutant_last;

    // Valid markers, and with them result_valid and busy, are the same out
    // of reset.
    always_comb begin
      if (start_edges >= 2'd2 && core_rst_n) begin
        assert (original_valid == mutant_valid);
      end
    end

    // An edge that one copy takes alone finds no valid word in the lane or
    // at its input. The reload and last markers and the start values may
    // still be broadcast to a lane without a beam.
    always_ff @(posedge clk) begin
      if (start_edges >= 2'd2 && one_sided) begin
        assert (!lane_valid[lane]);
        assert (original_valid == '0);
      end
    end

    // Each group of data registers is marked parted when the copies may
    // hold different values in it, and all start parted. An edge taken by
    // one copy alone parts every group that this copy loads. An edge taken
    // by both loads each group from groups or inputs that are common, or
    // parts it where the copies' markers choose different sources.
    logic word_parted   = 1'b1;
    logic start_parted  = 1'b1;
    logic phase_parted  = 1'b1;
    logic sine_parted   = 1'b1;
    logic sum_parted    = 1'b1;
    logic rotated_parted = 1'b1;
    logic accumulator_parted = 1'b1;
    logic result_parted = 1'b1;

    always_ff @(posedge clk) begin
      if (one_sided) begin
        word_parted        <= 1'b1;
        phase_parted       <= 1'b1;
        sine_parted        <= 1'b1;
        sum_parted         <= 1'b1;
        rotated_parted     <= 1'b1;
        accumulator_parted <= 1'b1;
        if (start_load[lane]) begin
          start_parted <= 1'b1;
        end
        if (original_load || mutant_load) begin
          result_parted <= 1'b1;
        end
      end else if (both) begin
        word_parted    <= 1'b0;
        sine_parted    <= phase_parted;
        sum_parted     <= word_parted || sine_parted;
        rotated_parted <= sum_parted;
        if (start_load[lane]) begin
          start_parted <= 1'b0;
        end
        if (original_reload != mutant_reload) begin
          phase_parted <= 1'b1;
        end else if (original_reload) begin
          phase_parted <= start_parted;
        end
        if (original_first != mutant_first) begin
          accumulator_parted <= 1'b1;
        end else if (original_first) begin
          accumulator_parted <= rotated_parted;
        end else begin
          accumulator_parted <= accumulator_parted || rotated_parted;
        end
        if (original_last != mutant_last) begin
          result_parted <= 1'b1;
        end else if (original_last) begin
          result_parted <= accumulator_parted;
        end
      end
    end

    // The beam buffer takes a lane's result within three edges after it
    // sees result_valid, so the result must be common from then on.
    always_ff @(posedge clk) begin
      result_recent <= {result_recent[2:0], u_original.gen_lane[lane].u_lane.result_valid};
    end

    always_comb begin
      if (start_edges >= 2'd2 && core_rst_n &&
          (u_original.gen_lane[lane].u_lane.result_valid || result_recent != '0)) begin
        assert (!result_parted);
      end
    end

  end

endmodule
