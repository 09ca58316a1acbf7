// ============================================================================
// beam_forming.sv : focus sequencer driving the rotation lanes
// ============================================================================

module beam_forming #(
  parameter int LANES = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic [23:0]         cfg_beam_start,
  input  logic [23:0]         cfg_beam_spacing,
  input  logic [7:0]          cfg_carrier,
  input  logic [4:0]          cfg_zone_count,
  input  logic [255:0]        cfg_zone_boundary,
  input  logic [383:0]        cfg_zone_curv,
  input  logic                cfg_ping_pending,
  output logic                ping_taken,
  output logic [15:0]         range_count,
  output logic [3:0]          range_zone,
  input  logic                snap_ready,
  output logic                snap_rd_en,
  output logic [8:0]          snap_rd_addr,
  output logic                snap_release,
  input  logic [31:0]         snap_word,
  input  logic                beam_free,
  output logic                beam_claim,
  output logic [LANES*32-1:0] lane_result,
  output logic [LANES-1:0]    lane_result_valid
);

  logic             lane_reload;
  logic             lane_last;
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_use;
  logic [LANES-1:0] start_load;
  logic [23:0]      start_phase;
  logic [23:0]      start_step;
  logic [23:0]      start_curv;

  focus_sequencer #(
    .LANES (LANES)
  ) u_focus_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_beam_start    (cfg_beam_start),
    .cfg_beam_spacing  (cfg_beam_spacing),
    .cfg_carrier       (cfg_carrier),
    .cfg_zone_count    (cfg_zone_count),
    .cfg_zone_boundary (cfg_zone_boundary),
    .cfg_zone_curv     (cfg_zone_curv),
    .cfg_ping_pending  (cfg_ping_pending),
    .ping_taken        (ping_taken),
    .range_count       (range_count),
    .range_zone        (range_zone),
    .snap_ready        (snap_ready),
    .snap_rd_en        (snap_rd_en),
    .snap_rd_addr      (snap_rd_addr),
    .snap_release      (snap_release),
    .beam_free         (beam_free),
    .beam_claim        (beam_claim),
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
  ) u_rotation_array (
    .clk               (clk),
    .rst_n             (rst_n),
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
    .lane_result       (lane_result),
    .lane_result_valid (lane_result_valid)
  );

endmodule
