// ============================================================================
// focus_sequencer.sv : snapshot passes, zone handling and lane start values
// ============================================================================

module focus_sequencer #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [23:0]        cfg_beam_start,
  input  logic [23:0]        cfg_beam_spacing,
  input  logic [7:0]         cfg_carrier,
  input  logic [4:0]         cfg_zone_count,
  input  logic [255:0]       cfg_zone_boundary,
  input  logic [383:0]       cfg_zone_curv,
  input  logic               cfg_ping_pending,
  output logic               ping_taken,
  output logic [15:0]        range_count,
  output logic [3:0]         range_zone,

  input  logic               snap_ready,
  output logic               snap_rd_en,
  output logic [8:0]         snap_rd_addr,
  output logic               snap_release,

  input  logic               beam_free,
  output logic               beam_claim,

  output logic               lane_reload,
  output logic               lane_last,
  output logic [LANES-1:0]   lane_valid,
  output logic [LANES-1:0]   lane_use,
  output logic [LANES-1:0]   start_load,
  output logic [23:0]        start_phase,
  output logic [23:0]        start_step,
  output logic [23:0]        start_curv
);

  localparam int PASSES         = (32 + LANES - 1) / LANES;
  localparam int PRECOMPUTE_END = LANES + 1;

  // ==========================================================================
  // Snapshot state
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    PRECOMPUTE,
    RUN,
    RELEASE,
    SETTLE
  } state_t;

  state_t      state;
  logic [3:0]  pass_index;
  logic [5:0]  beam_base;
  logic [3:0]  subband;
  logic [4:0]  stave;
  logic [2:0]  precompute_count;
  logic        last_read;

  assign last_read = (pass_index == 4'(PASSES - 1)) && (subband == 4'd15) && (stave == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      pass_index       <= '0;
      beam_base        <= '0;
      subband          <= '0;
      stave            <= '0;
      precompute_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (snap_ready && beam_free) begin
            state <= PREPARE;
          end
        end

        PREPARE: begin
          state            <= PRECOMPUTE;
          pass_index       <= '0;
          beam_base        <= '0;
          subband          <= '0;
          stave            <= '0;
          precompute_count <= '0;
        end

        PRECOMPUTE: begin
          precompute_count <= precompute_count + 3'd1;
          if (precompute_count == 3'(PRECOMPUTE_END)) begin
            state <= RUN;
          end
        end

        RUN: begin
          stave <= stave + 5'd1;
          if (stave == 5'd31) begin
            subband <= subband + 4'd1;
            if (subband == 4'd15) begin
              pass_index <= pass_index + 4'd1;
              beam_base  <= beam_base + 6'(LANES);
            end
          end
          if (last_read) begin
            state <= RELEASE;
          end
        end

        // The snapshot buffer may still show the released SRAM as ready in the next cycle.
        RELEASE: begin
          state <= SETTLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The preparation step enables every working copy, so it is also held in
  // a register of its own, which keeps the state decode off those paths.
  logic preparing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preparing <= 1'b0;
    end else begin
      preparing <= (state == IDLE) && snap_ready && beam_free;
    end
  end

  // The registered copies are checked from the first reset on. Before it a
  // four-state power-up leaves them unknown.
  property preparing_in_step;
    @(posedge clk) disable iff (!rst_n || $isunknown({state, preparing}))
      preparing == (state == PREPARE);
  endproperty
  assert property (preparing_in_step)
    else $error("focus_sequencer: registered preparation step differs from the state");

  assign snap_rd_en   = (state == RUN);
  assign snap_rd_addr = {subband, stave};
  assign snap_release = (state == RELEASE);
  assign beam_claim   = (state == PREPARE);

  // ==========================================================================
  // Lane control
  // ==========================================================================

  logic             snapshot_active;
  logic [LANES-1:0] lane_has_beam;

  assign snapshot_active = (state == PREPARE) || (state == PRECOMPUTE) || (state == RUN);

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_beam
    assign lane_has_beam[lane] = (7'(beam_base) + 7'(lane)) < 7'd32;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_reload <= 1'b0;
      lane_last   <= 1'b0;
      lane_valid  <= '0;
      lane_use    <= '0;
    end else begin
      lane_reload <= snap_rd_en && (stave == 5'd0);
      lane_last   <= snap_rd_en && (stave == 5'd31);
      lane_valid  <= snap_rd_en ? lane_has_beam : '0;
      lane_use    <= snapshot_active ? lane_has_beam : '0;
    end
  end

  // ==========================================================================
  // Preparation step
  // ==========================================================================

  logic [15:0] count;
  logic [3:0]  zone;
  logic [15:0] count_next;
  logic [15:0] count_ahead;
  logic [3:0]  zone_above;
  logic [15:0] zone_above_select;
  logic [15:0] boundary_above;
  logic        crossing;
  logic        ping;

  assign count_next = (count == 16'hffff) ? count : count + 16'd1;
  assign ping       = cfg_ping_pending;

  // Count and zone change only in the preparation step, which never lasts
  // two cycles. The next count and the zone above, also as a one-hot select,
  // are registered from them in the cycle before, so that the incrementers
  // and the zone decode stay off the paths into the staging registers, which
  // must keep slack for the ECO.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_ahead       <= 16'd1;
      zone_above        <= 4'd1;
      zone_above_select <= 16'd2;
    end else begin
      count_ahead       <= count_next;
      zone_above        <= zone + 4'd1;
      zone_above_select <= 16'd1 << (zone + 4'd1);
    end
  end

  property ahead_of_preparation;
    @(posedge clk) disable iff (!rst_n || $isunknown({state, count, zone, count_ahead, zone_above, zone_above_select}))
      (state == PREPARE) |-> (count_ahead == count_next)
                          && (zone_above == zone + 4'd1)
                          && (zone_above_select == 16'd1 << (zone + 4'd1));
  endproperty
  assert property (ahead_of_preparation)
    else $error("focus_sequencer: registered count or zone above differs in the preparation step");

  // Boundary of the zone above
  always_comb begin
    boundary_above = '0;
    for (int k = 0; k < 16; k++) begin
      if (zone_above_select[k]) begin
        boundary_above = boundary_above | cfg_zone_boundary[16*k +: 16];
      end
    end
  end

  // Zone 15 has no zone above it, whatever the zone count says.
  assign crossing = (zone != 4'd15)
                  && ((5'(zone) + 5'd1) < cfg_zone_count)
                  && (count_ahead >= boundary_above);

  // Range state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      zone  <= '0;
    end else if (preparing) begin
      if (ping) begin
        count <= '0;
        zone  <= '0;
      end else begin
        count <= count_ahead;
        zone  <= crossing ? zone_above : zone;
      end
    end
  end

  assign ping_taken  = preparing && ping;
  assign range_count = count;
  assign range_zone  = zone;

  // Working copies and curvature candidates
  logic        crossing_seen;
  logic        ping_seen;
  logic [23:0] curv_first_work;
  logic [23:0] curv_current_work;
  logic [23:0] curv_above_work;
  logic [23:0] spacing_work;
  logic [7:0]  carrier_work;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing_seen <= 1'b0;
      ping_seen     <= 1'b0;
    end else if (preparing) begin
      crossing_seen <= crossing;
      ping_seen     <= ping;
    end
  end

  always_ff @(posedge clk) begin
    if (preparing) begin
      curv_first_work   <= cfg_zone_curv[23:0];
      curv_current_work <= cfg_zone_curv[24*zone +: 24];
      curv_above_work   <= cfg_zone_curv[24*zone_above +: 24];
      spacing_work      <= cfg_beam_spacing;
      carrier_work      <= cfg_carrier;
    end
  end

  // Curvature choice
  logic [23:0] curv_work;

  always_comb begin
    if (crossing_seen) begin
      curv_work = curv_above_work;
    end else if (ping_seen) begin
      curv_work = curv_first_work;
    end else begin
      curv_work = curv_current_work;
    end
  end

  // ==========================================================================
  // Start value engine
  // ==========================================================================

  // One product per cycle: g*K first, then g*u for each lane of the next beam period.
  logic        engine_start;
  logic [3:0]  engine_subband;
  logic [2:0]  engine_remaining;
  logic [23:0] beam_u_base;
  logic [23:0] beam_u;

  // The engine starts in the first precompute cycle and at every beam start.
  // The start is registered from the state a cycle ahead, so that the loads
  // of multiplier_x and beam_u do not wait on the state decode.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_start <= 1'b0;
    end else begin
      engine_start <= preparing
                   || ((state == PRECOMPUTE) && (precompute_count == 3'(PRECOMPUTE_END)))
                   || (snap_rd_en && (stave == 5'd31) && !last_read);
    end
  end

  property engine_start_on_time;
    @(posedge clk) disable iff (!rst_n || $isunknown({state, engine_start, precompute_count, stave}))
      engine_start == (((state == PRECOMPUTE) && (precompute_count == 3'd0)) || (snap_rd_en && (stave == 5'd0)));
  endproperty
  assert property (engine_start_on_time)
    else $error("focus_sequencer: registered engine start differs from the state");

  logic signed [9:0]  multiplier_g;
  logic signed [23:0] multiplier_x;
  logic [2:0]         multiplier_slot;
  logic               multiplier_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_subband   <= '0;
      engine_remaining <= '0;
      multiplier_slot  <= '0;
      multiplier_valid <= 1'b0;
    end else if (preparing) begin
      engine_subband   <= '0;
      multiplier_valid <= 1'b0;
    end else if (engine_start) begin
      engine_remaining <= 3'(LANES);
      multiplier_slot  <= '0;
      multiplier_valid <= 1'b1;
    end else if (engine_remaining != 3'd0) begin
      engine_remaining <= engine_remaining - 3'd1;
      multiplier_slot  <= multiplier_slot + 3'd1;
      multiplier_valid <= 1'b1;
      if (engine_remaining == 3'd1) begin
        engine_subband <= engine_subband + 4'd1;
      end
    end else begin
      multiplier_valid <= 1'b0;
    end
  end

  // Subband frequency index g = CARRIER + off(s), with off(s) the subband read as a signed nibble
  always_ff @(posedge clk) begin
    if (preparing) begin
      beam_u_base <= cfg_beam_start;
    end else if (engine_start) begin
      multiplier_g <= signed'({2'b00, carrier_work}) + 10'(signed'(engine_subband));
      multiplier_x <= curv_work;
      beam_u       <= beam_u_base;
    end else if (engine_remaining != 3'd0) begin
      multiplier_x <= beam_u;
      beam_u       <= beam_u + spacing_work;
      if ((engine_remaining == 3'd1) && (engine_subband == 4'd15)) begin
        beam_u_base <= beam_u + spacing_work;
      end
    end
  end

  // Product stage
  logic signed [26:0] product_next;
  logic [26:0]        product;
  logic [2:0]         product_slot;
  logic               product_valid;

  assign product_next = multiplier_g * multiplier_x;

  always_ff @(posedge clk) begin
    product <= product_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_slot  <= '0;
      product_valid <= 1'b0;
    end else begin
      product_slot  <= multiplier_slot;
      product_valid <= multiplier_valid;
    end
  end

  // Combination stage
  logic [23:0] gk;
  logic [26:0] gk_times_961;
  logic [23:0] gk_times_minus_15;
  logic [26:0] phase_sum;

  assign phase_sum = gk_times_961 - (product << 7) + (product << 2);

  always_ff @(posedge clk) begin
    if (product_valid && (product_slot == 3'd0)) begin
      gk                <= product[23:0];
      gk_times_961      <= (product << 10) - (product << 6) + product;
      gk_times_minus_15 <= product[23:0] - (product[23:0] << 4);
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      start_phase <= phase_sum[26:3];
      start_step  <= product[23:0] + gk_times_minus_15;
      start_curv  <= gk;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_load <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        start_load[lane] <= product_valid && (product_slot == 3'(lane + 1));
      end
    end
  end

endmodule
