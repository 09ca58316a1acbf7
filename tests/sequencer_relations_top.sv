// ============================================================================
// sequencer_relations_top.sv : focus sequencer alone, reset in the first cycle
// ============================================================================

module sequencer_relations_top #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [23:0]  cfg_beam_start,
  input  logic [23:0]  cfg_beam_spacing,
  input  logic [7:0]   cfg_carrier,
  input  logic [4:0]   cfg_zone_count,
  input  logic [255:0] cfg_zone_boundary,
  input  logic [383:0] cfg_zone_curv,
  input  logic         cfg_ping_pending,
  input  logic         snap_ready,
  input  logic         beam_free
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
    .ping_taken        (),
    .range_count       (),
    .range_zone        (),
    .snap_ready        (snap_ready),
    .snap_rd_en        (),
    .snap_rd_addr      (),
    .snap_release      (),
    .beam_free         (beam_free),
    .beam_claim        (),
    .lane_reload       (),
    .lane_last         (),
    .lane_valid        (),
    .lane_use          (),
    .start_load        (),
    .start_phase       (),
    .start_step        (),
    .start_curv        ()
  );

  // First cycle in reset
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

endmodule
