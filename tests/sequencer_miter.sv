// ============================================================================
// sequencer_miter.sv : focus sequencer of release 1.3 beside the current one
// ============================================================================

module sequencer_miter #(
  parameter int LANES = 3
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic [23:0]    cfg_beam_start,
  input  logic [23:0]    cfg_beam_spacing,
  input  logic [7:0]     cfg_carrier,
  input  logic [4:0]     cfg_zone_count,
  input  logic [255:0]   cfg_zone_boundary,
  input  logic [383:0]   cfg_zone_curv,
  input  logic           cfg_ping_pending,
  input  logic           snap_ready,
  input  logic           beam_free
);

  // ==========================================================================
  // Both sequencers on the same inputs
  // ==========================================================================

  logic             reference_ping_taken;
  logic [15:0]      reference_range_count;
  logic [3:0]       reference_range_zone;
  logic             reference_snap_rd_en;
  logic [8:0]       reference_snap_rd_addr;
  logic             reference_snap_release;
  logic             reference_beam_claim;
  logic             reference_lane_reload;
  logic             reference_lane_last;
  logic [LANES-1:0] reference_lane_valid;
  logic [LANES-1:0] reference_lane_use;
  logic [LANES-1:0] reference_start_load;
  logic [23:0]      reference_start_phase;
  logic [23:0]      reference_start_step;
  logic [23:0]      reference_start_curv;

  logic             revised_ping_taken;
  logic [15:0]      revised_range_count;
  logic [3:0]       revised_range_zone;
  logic             revised_snap_rd_en;
  logic [8:0]       revised_snap_rd_addr;
  logic             revised_snap_release;
  logic             revised_beam_claim;
  logic             revised_lane_reload;
  logic             revised_lane_last;
  logic [LANES-1:0] revised_lane_valid;
  logic [LANES-1:0] revised_lane_use;
  logic [LANES-1:0] revised_start_load;
  logic [23:0]      revised_start_phase;
  logic [23:0]      revised_start_step;
  logic [23:0]      revised_start_curv;

  focus_sequencer_reference #(
    .LANES (LANES)
  ) reference (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_beam_start    (cfg_beam_start),
    .cfg_beam_spacing  (cfg_beam_spacing),
    .cfg_carrier       (cfg_carrier),
    .cfg_zone_count    (cfg_zone_count),
    .cfg_zone_boundary (cfg_zone_boundary),
    .cfg_zone_curv     (cfg_zone_curv),
    .cfg_ping_pending  (cfg_ping_pending),
    .snap_ready        (snap_ready),
    .beam_free         (beam_free),
    .ping_taken        (reference_ping_taken),
    .range_count       (reference_range_count),
    .range_zone        (reference_range_zone),
    .snap_rd_en        (reference_snap_rd_en),
    .snap_rd_addr      (reference_snap_rd_addr),
    .snap_release      (reference_snap_release),
    .beam_claim        (reference_beam_claim),
    .lane_reload       (reference_lane_reload),
    .lane_last         (reference_lane_last),
    .lane_valid        (reference_lane_valid),
    .lane_use          (reference_lane_use),
    .start_load        (reference_start_load),
    .start_phase       (reference_start_phase),
    .start_step        (reference_start_step),
    .start_curv        (reference_start_curv)
  );

  focus_sequencer #(
    .LANES (LANES)
  ) revised (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_beam_start    (cfg_beam_start),
    .cfg_beam_spacing  (cfg_beam_spacing),
    .cfg_carrier       (cfg_carrier),
    .cfg_zone_count    (cfg_zone_count),
    .cfg_zone_boundary (cfg_zone_boundary),
    .cfg_zone_curv     (cfg_zone_curv),
    .cfg_ping_pending  (cfg_ping_pending),
    .snap_ready        (snap_ready),
    .beam_free         (beam_free),
    .ping_taken        (revised_ping_taken),
    .range_count       (revised_range_count),
    .range_zone        (revised_range_zone),
    .snap_rd_en        (revised_snap_rd_en),
    .snap_rd_addr      (revised_snap_rd_addr),
    .snap_release      (revised_snap_release),
    .beam_claim        (revised_beam_claim),
    .lane_reload       (revised_lane_reload),
    .lane_last         (revised_lane_last),
    .lane_valid        (revised_lane_valid),
    .lane_use          (revised_lane_use),
    .start_load        (revised_start_load),
    .start_phase       (revised_start_phase),
    .start_step        (revised_start_step),
    .start_curv        (revised_start_curv)
  );

  // ==========================================================================
  // Reset and power-up
  // ==========================================================================

  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  // Registers without a reset power up alike in both, since they stand for
  // the same flops. No reset register and no added register is constrained.
  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
      assume (reference.curv_first_work   == revised.curv_first_work);
      assume (reference.curv_current_work == revised.curv_current_work);
      assume (reference.curv_above_work   == revised.curv_above_work);
      assume (reference.spacing_work      == revised.spacing_work);
      assume (reference.carrier_work      == revised.carrier_work);
      assume (reference.beam_u_base       == revised.beam_u_base);
      assume (reference.multiplier_g      == revised.multiplier_g);
      assume (reference.multiplier_x      == revised.multiplier_x);
      assume (reference.beam_u            == revised.beam_u);
      assume (reference.product           == revised.product);
      assume (reference.gk                == revised.gk);
      assume (reference.gk_times_961      == revised.gk_times_961);
      assume (reference.gk_times_minus_15 == revised.gk_times_minus_15);
      assume (reference.start_phase       == revised.start_phase);
      assume (reference.start_step        == revised.start_step);
      assume (reference.start_curv        == revised.start_curv);
    end
  end

  // ==========================================================================
  // Ports
  // ==========================================================================

  always_comb begin
    port_ping_taken  : assert (reference_ping_taken   == revised_ping_taken);
    port_range_count : assert (reference_range_count  == revised_range_count);
    port_range_zone  : assert (reference_range_zone   == revised_range_zone);
    port_snap_rd_en  : assert (reference_snap_rd_en   == revised_snap_rd_en);
    port_snap_rd_addr: assert (reference_snap_rd_addr == revised_snap_rd_addr);
    port_snap_release: assert (reference_snap_release == revised_snap_release);
    port_beam_claim  : assert (reference_beam_claim   == revised_beam_claim);
    port_lane_reload : assert (reference_lane_reload  == revised_lane_reload);
    port_lane_last   : assert (reference_lane_last    == revised_lane_last);
    port_lane_valid  : assert (reference_lane_valid   == revised_lane_valid);
    port_lane_use    : assert (reference_lane_use     == revised_lane_use);
    port_start_load  : assert (reference_start_load   == revised_start_load);
    port_start_phase : assert (reference_start_phase  == revised_start_phase);
    port_start_step  : assert (reference_start_step   == revised_start_step);
    port_start_curv  : assert (reference_start_curv   == revised_start_curv);
  end

  // ==========================================================================
  // Shared registers
  // ==========================================================================

  always_comb begin
    register_state            : assert (reference.state             == revised.state);
    register_pass_index       : assert (reference.pass_index        == revised.pass_index);
    register_beam_base        : assert (reference.beam_base         == revised.beam_base);
    register_subband          : assert (reference.subband           == revised.subband);
    register_stave            : assert (reference.stave             == revised.stave);
    register_precompute_count : assert (reference.precompute_count  == revised.precompute_count);
    register_count            : assert (reference.count             == revised.count);
    register_zone             : assert (reference.zone              == revised.zone);
    register_crossing_seen    : assert (reference.crossing_seen     == revised.crossing_seen);
    register_ping_seen        : assert (reference.ping_seen         == revised.ping_seen);
    register_engine_subband   : assert (reference.engine_subband    == revised.engine_subband);
    register_engine_remaining : assert (reference.engine_remaining  == revised.engine_remaining);
    register_multiplier_slot  : assert (reference.multiplier_slot   == revised.multiplier_slot);
    register_multiplier_valid : assert (reference.multiplier_valid  == revised.multiplier_valid);
    register_product_slot     : assert (reference.product_slot      == revised.product_slot);
    register_product_valid    : assert (reference.product_valid     == revised.product_valid);
    register_curv_first_work  : assert (reference.curv_first_work   == revised.curv_first_work);
    register_curv_current_work: assert (reference.curv_current_work == revised.curv_current_work);
    register_curv_above_work  : assert (reference.curv_above_work   == revised.curv_above_work);
    register_spacing_work     : assert (reference.spacing_work      == revised.spacing_work);
    register_carrier_work     : assert (reference.carrier_work      == revised.carrier_work);
    register_beam_u_base      : assert (reference.beam_u_base       == revised.beam_u_base);
    register_multiplier_g     : assert (reference.multiplier_g      == revised.multiplier_g);
    register_multiplier_x     : assert (reference.multiplier_x      == revised.multiplier_x);
    register_beam_u           : assert (reference.beam_u            == revised.beam_u);
    register_product          : assert (reference.product           == revised.product);
    register_gk               : assert (reference.gk                == revised.gk);
    register_gk_times_961     : assert (reference.gk_times_961      == revised.gk_times_961);
    register_gk_times_minus_15: assert (reference.gk_times_minus_15 == revised.gk_times_minus_15);
  end

  // ==========================================================================
  // Reached cases
  // ==========================================================================

  // Each must be reached, or the assumptions above leave nothing to prove.
  always_comb begin
    reach_crossing  : cover (revised.crossing_seen);
    reach_ping      : cover (revised_ping_taken);
    reach_last_lane : cover (revised_start_load[LANES-1]);
    reach_beam_start: cover (revised_lane_reload && revised_lane_valid[0]);
  end

endmodule
