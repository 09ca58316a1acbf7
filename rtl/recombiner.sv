// ============================================================================
// recombiner.sv : fan sums of beam spectra, beam stream master
// ============================================================================

module recombiner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [63:0] cfg_fan_map,

  // Beam buffer reader
  input  logic        beam_ready,
  output logic        beam_rd_en,
  output logic [8:0]  beam_rd_addr,
  input  logic [31:0] beam_rd_data,
  output logic        beam_release,

  // Beam stream
  output logic        beam_tvalid,
  input  logic        beam_tready,
  output logic [31:0] beam_tdata,
  output logic [6:0]  beam_tuser,
  output logic        beam_tlast
);

  // A group of four reads starts only while fewer than two results are in
  // flight or waiting, because the output and hold registers take two.
  localparam int CREDITS = 2;

  // ==========================================================================
  // Snapshot sequencing
  // ==========================================================================

  logic        running;
  logic        release_pending;
  logic        release_delayed;
  logic [63:0] fan_map;
  logic [1:0]  fan;
  logic [4:0]  beam;
  logic [1:0]  slot;
  logic [1:0]  credits_used;
  logic        snapshot_start;
  logic        issue;
  logic        group_start;
  logic        last_read;
  logic [3:0]  subband;

  // beam_ready still shows the snapshot being read until the buffer has taken
  // the release, so it is ignored from the last read until two cycles after
  // the release pulse.
  assign snapshot_start = !running && beam_ready && !release_pending && !beam_release && !release_delayed;
  assign group_start    = running && (slot == 2'd0) && (credits_used < 2'(CREDITS));
  assign issue          = group_start || (running && (slot != 2'd0));
  assign last_read      = (fan == 2'd3) && (beam == 5'd31) && (slot == 2'd3);
  assign subband        = fan_map[16*fan + 4*slot +: 4];

  always_ff @(posedge clk) begin
    if (snapshot_start) begin
      fan_map <= cfg_fan_map;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running         <= 1'b0;
      release_delayed <= 1'b0;
      fan             <= '0;
      beam            <= '0;
      slot            <= '0;
    end else begin
      release_delayed <= beam_release;
      if (snapshot_start) begin
        running <= 1'b1;
      end else if (issue && last_read) begin
        running <= 1'b0;
      end
      if (issue) begin
        slot <= slot + 2'd1;
        if (slot == 2'd3) begin
          beam <= beam + 5'd1;
          if (beam == 5'd31) begin
            fan <= fan + 2'd1;
          end
        end
      end
    end
  end

  // Credit count after a transfer and without one, chosen by beam_tready as
  // for the output registers below
  (* keep *) logic [1:0] credits_accepted;
  (* keep *) logic [1:0] credits_stalled;

  assign credits_stalled  = credits_used + 2'(group_start);
  assign credits_accepted = credits_stalled - 2'(beam_tvalid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_used <= '0;
    end else begin
      credits_used <= beam_tready ? credits_accepted : credits_stalled;
    end
  end

  // ==========================================================================
  // Read requests
  // ==========================================================================

  logic       read_first;
  logic       read_final;
  logic [6:0] read_user;
  logic       read_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_rd_en      <= 1'b0;
      beam_rd_addr    <= '0;
      read_first      <= 1'b0;
      read_final      <= 1'b0;
      read_user       <= '0;
      read_last       <= 1'b0;
      release_pending <= 1'b0;
      beam_release    <= 1'b0;
    end else begin
      beam_rd_en      <= issue;
      release_pending <= issue && last_read;
      beam_release    <= release_pending;
      if (issue) begin
        beam_rd_addr <= {beam, subband};
        read_first   <= (slot == 2'd0);
        read_final   <= (slot == 2'd3);
        read_user    <= {fan, beam};
        read_last    <= last_read;
      end
    end
  end

  // ==========================================================================
  // Accumulation, gated datapath
  // ==========================================================================

  logic        datapath_clk;
  logic        datapath_busy;
  logic [1:0]  data_valid;
  logic [1:0]  data_first;
  logic [1:0]  data_final;
  logic [6:0]  data_user [2];
  logic [1:0]  data_last;
  logic [17:0] sum_i;
  logic [17:0] sum_q;
  logic        sum_valid;
  logic [6:0]  sum_user;
  logic        sum_last;
  logic [17:0] addend_i;
  logic [17:0] addend_q;

  assign datapath_busy = beam_rd_en || (|data_valid) || sum_valid;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_busy),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  // Align request tags with the read data, two cycles after the request
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= '0;
    end else begin
      data_valid <= {data_valid[0], beam_rd_en};
    end
  end

  always_ff @(posedge datapath_clk) begin
    data_first   <= {data_first[0], read_first};
    data_final   <= {data_final[0], read_final};
    data_last    <= {data_last[0], read_last};
    data_user[0] <= read_user;
    data_user[1] <= data_user[0];
  end

  assign addend_i = 18'(signed'(beam_rd_data[15:0]));
  assign addend_q = 18'(signed'(beam_rd_data[31:16]));

  always_ff @(posedge datapath_clk) begin
    if (data_valid[1]) begin
      if (data_first[1]) begin
        sum_i <= addend_i;
        sum_q <= addend_q;
      end else begin
        sum_i <= sum_i + addend_i;
        sum_q <= sum_q + addend_q;
      end
    end
    if (data_valid[1] && data_final[1]) begin
      sum_user <= data_user[1];
      sum_last <= data_last[1];
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= data_valid[1] && data_final[1];
    end
  end

  // ==========================================================================
  // Rounding
  // ==========================================================================

  logic [31:0] result_data;

  // Four 16-bit words shifted right by two always fit 16 bits, so the
  // rounding needs no saturation.
  function automatic logic [15:0] round_sum(input logic [17:0] sum);
    return 16'(signed'(sum + 18'd2) >>> 2);
  endfunction

  assign result_data = {round_sum(sum_q), round_sum(sum_i)};

  // ==========================================================================
  // Beam stream output
  // ==========================================================================

  // beam_tready arrives late in the cycle. Every register that depends on it
  // has its next value for both levels formed from registers, and the port
  // only selects between the two. The two values are kept nets, so that
  // synthesis does not fold the port back into a shared enable.
  logic        hold_valid;
  logic [31:0] hold_data;
  logic [6:0]  hold_user;
  logic        hold_last;

  // Word offered to the output registers
  (* keep *) logic        offer_valid;
  (* keep *) logic [31:0] offer_data;
  (* keep *) logic [6:0]  offer_user;
  (* keep *) logic        offer_last;

  assign offer_valid = hold_valid || sum_valid;
  assign offer_data  = hold_valid ? hold_data : (sum_valid ? result_data : beam_tdata);
  assign offer_user  = hold_valid ? hold_user : (sum_valid ? sum_user : beam_tuser);
  assign offer_last  = hold_valid ? hold_last : (sum_valid ? sum_last : beam_tlast);

  // Output registers without a transfer
  (* keep *) logic        stalled_valid;
  (* keep *) logic [31:0] stalled_data;
  (* keep *) logic [6:0]  stalled_user;
  (* keep *) logic        stalled_last;

  assign stalled_valid = beam_tvalid || offer_valid;
  assign stalled_data  = beam_tvalid ? beam_tdata : offer_data;
  assign stalled_user  = beam_tvalid ? beam_tuser : offer_user;
  assign stalled_last  = beam_tvalid ? beam_tlast : offer_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_tvalid <= 1'b0;
      beam_tdata  <= '0;
      beam_tuser  <= '0;
      beam_tlast  <= 1'b0;
    end else begin
      beam_tvalid <= beam_tready ? offer_valid : stalled_valid;
      beam_tdata  <= beam_tready ? offer_data : stalled_data;
      beam_tuser  <= beam_tready ? offer_user : stalled_user;
      beam_tlast  <= beam_tready ? offer_last : stalled_last;
    end
  end

  // Hold registers after a transfer and without one
  logic        hold_load_accepted;
  logic        hold_load_stalled;
  (* keep *) logic        hold_valid_accepted;
  (* keep *) logic        hold_valid_stalled;
  (* keep *) logic [31:0] hold_data_accepted;
  (* keep *) logic [31:0] hold_data_stalled;
  (* keep *) logic [6:0]  hold_user_accepted;
  (* keep *) logic [6:0]  hold_user_stalled;
  (* keep *) logic        hold_last_accepted;
  (* keep *) logic        hold_last_stalled;

  assign hold_load_accepted  = sum_valid && hold_valid;
  assign hold_load_stalled   = sum_valid && (hold_valid || beam_tvalid);
  assign hold_valid_accepted = hold_load_accepted;
  assign hold_valid_stalled  = beam_tvalid ? offer_valid : hold_load_accepted;
  assign hold_data_accepted  = hold_load_accepted ? result_data : hold_data;
  assign hold_data_stalled   = hold_load_stalled ? result_data : hold_data;
  assign hold_user_accepted  = hold_load_accepted ? sum_user : hold_user;
  assign hold_user_stalled   = hold_load_stalled ? sum_user : hold_user;
  assign hold_last_accepted  = hold_load_accepted ? sum_last : hold_last;
  assign hold_last_stalled   = hold_load_stalled ? sum_last : hold_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= beam_tready ? hold_valid_accepted : hold_valid_stalled;
    end
  end

  always_ff @(posedge clk) begin
    hold_data <= beam_tready ? hold_data_accepted : hold_data_stalled;
    hold_user <= beam_tready ? hold_user_accepted : hold_user_stalled;
    hold_last <= beam_tready ? hold_last_accepted : hold_last_stalled;
  end

endmodule
