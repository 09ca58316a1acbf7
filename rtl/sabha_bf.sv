// ============================================================================
// sabha_bf.sv : receive beamformer top level
// ============================================================================

module sabha_bf #(
  parameter int LANES = 3
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  // Stave stream
  input  logic        stave_tvalid,
  output logic        stave_tready,
  input  logic [31:0] stave_tdata,
  input  logic [4:0]  stave_tuser,

  // Beam stream
  output logic        beam_tvalid,
  input  logic        beam_tready,
  output logic [31:0] beam_tdata,
  output logic [6:0]  beam_tuser,
  output logic        beam_tlast,

  // Register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Test
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic reg_rst_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_n_in  (rst_reg_n),
    .test_mode (scan_mode),
    .rst_n_out (reg_rst_n)
  );

  // Scan chains are stitched in the layout, which reads scan_in and
  // replaces these ties.
  assign scan_out = '0;

  // ==========================================================================
  // Register port and file
  // ==========================================================================

  logic         core_req;
  logic         core_we;
  logic [15:0]  core_addr;
  logic [31:0]  core_wdata;
  logic         core_ack;
  logic [31:0]  core_rdata;

  logic         event_order_error;
  logic         event_discard;
  logic         event_input_stall;
  logic         ping_taken;
  logic [15:0]  range_count;
  logic [3:0]   range_zone;

  logic [23:0]  cfg_beam_start;
  logic [23:0]  cfg_beam_spacing;
  logic [7:0]   cfg_carrier;
  logic [4:0]   cfg_zone_count;
  logic [255:0] cfg_zone_boundary;
  logic [383:0] cfg_zone_curv;
  logic         cfg_ping_pending;
  logic [63:0]  cfg_fan_map;

  register_port u_register_port (
    .clk_reg    (clk_reg),
    .rst_reg_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .core_req   (core_req),
    .core_we    (core_we),
    .core_addr  (core_addr),
    .core_wdata (core_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata)
  );

  register_file #(
    .LANES (LANES)
  ) u_register_file (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .test_enable       (scan_en),
    .core_req          (core_req),
    .core_we           (core_we),
    .core_addr         (core_addr),
    .core_wdata        (core_wdata),
    .core_ack          (core_ack),
    .core_rdata        (core_rdata),
    .event_order_error (event_order_error),
    .event_discard     (event_discard),
    .event_input_stall (event_input_stall),
    .ping_taken        (ping_taken),
    .range_count       (range_count),
    .range_zone        (range_zone),
    .cfg_beam_start    (cfg_beam_start),
    .cfg_beam_spacing  (cfg_beam_spacing),
    .cfg_carrier       (cfg_carrier),
    .cfg_zone_count    (cfg_zone_count),
    .cfg_zone_boundary (cfg_zone_boundary),
    .cfg_zone_curv     (cfg_zone_curv),
    .cfg_ping_pending  (cfg_ping_pending),
    .cfg_fan_map       (cfg_fan_map)
  );

  // ==========================================================================
  // Front end
  // ==========================================================================

  logic        in_valid;
  logic        in_ready;
  logic [4:0]  in_stave;
  logic [11:0] in_i;
  logic [11:0] in_q;

  logic        snap_free;
  logic        snap_wr_en;
  logic [8:0]  snap_wr_addr;
  logic [31:0] snap_wr_data;
  logic        snap_wr_done;

  logic        snap_ready;
  logic        snap_rd_en;
  logic [8:0]  snap_rd_addr;
  logic [31:0] snap_word;
  logic        snap_release;

  stave_ingress u_stave_ingress (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .test_enable       (scan_en),
    .stave_tvalid      (stave_tvalid),
    .stave_tready      (stave_tready),
    .stave_tdata       (stave_tdata),
    .stave_tuser       (stave_tuser),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_stave          (in_stave),
    .in_i              (in_i),
    .in_q              (in_q),
    .event_order_error (event_order_error),
    .event_discard     (event_discard),
    .event_input_stall (event_input_stall)
  );

  channelizer u_channelizer (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .test_mode    (scan_mode),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_stave     (in_stave),
    .in_i         (in_i),
    .in_q         (in_q),
    .snap_free    (snap_free),
    .snap_wr_en   (snap_wr_en),
    .snap_wr_addr (snap_wr_addr),
    .snap_wr_data (snap_wr_data),
    .snap_wr_done (snap_wr_done)
  );

  snapshot_buffer u_snapshot_buffer (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_mode    (scan_mode),
    .snap_free    (snap_free),
    .snap_wr_en   (snap_wr_en),
    .snap_wr_addr (snap_wr_addr),
    .snap_wr_data (snap_wr_data),
    .snap_wr_done (snap_wr_done),
    .snap_ready   (snap_ready),
    .snap_rd_en   (snap_rd_en),
    .snap_rd_addr (snap_rd_addr),
    .snap_word    (snap_word),
    .snap_release (snap_release)
  );

  // ==========================================================================
  // Beam forming
  // ==========================================================================

  logic                beam_free;
  logic                beam_claim;
  logic                lane_reload;
  logic                lane_last;
  logic [LANES-1:0]    lane_valid;
  logic [LANES-1:0]    lane_use;
  logic [LANES-1:0]    start_load;
  logic [23:0]         start_phase;
  logic [23:0]         start_step;
  logic [23:0]         start_curv;
  logic [LANES*32-1:0] lane_result;
  logic [LANES-1:0]    lane_result_valid;

  focus_sequencer #(
    .LANES (LANES)
  ) u_focus_sequencer (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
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
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .test_enable       (scan_en),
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

  // ==========================================================================
  // Beam buffer and recombiner
  // ==========================================================================

  logic        beam_ready;
  logic        beam_rd_en;
  logic [8:0]  beam_rd_addr;
  logic [31:0] beam_rd_data;
  logic        beam_release;

  beam_buffer #(
    .LANES (LANES)
  ) u_beam_buffer (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .test_mode         (scan_mode),
    .beam_claim        (beam_claim),
    .beam_free         (beam_free),
    .lane_result       (lane_result),
    .lane_result_valid (lane_result_valid),
    .beam_ready        (beam_ready),
    .beam_rd_en        (beam_rd_en),
    .beam_rd_addr      (beam_rd_addr),
    .beam_rd_data      (beam_rd_data),
    .beam_release      (beam_release)
  );

  recombiner u_recombiner (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .cfg_fan_map  (cfg_fan_map),
    .beam_ready   (beam_ready),
    .beam_rd_en   (beam_rd_en),
    .beam_rd_addr (beam_rd_addr),
    .beam_rd_data (beam_rd_data),
    .beam_release (beam_release),
    .beam_tvalid  (beam_tvalid),
    .beam_tready  (beam_tready),
    .beam_tdata   (beam_tdata),
    .beam_tuser   (beam_tuser),
    .beam_tlast   (beam_tlast)
  );

endmodule
