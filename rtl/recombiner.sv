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
  logic        pop;
  logic [3:0]  subband;

  // beam_ready still shows the snapshot being read until the buffer has taken
  // the release, so it is ignored from the last read until two cycles after
  // the release pulse.
  assign snapshot_start = !running && beam_ready && !release_pending && !beam_release && !release_delayed;
  assign group_start    = running && (slot == 2'd0) && (credits_used < 2'(CREDITS));
  assign issue          = group_start || (running && (slot != 2'd0));
  assign last_read      = (fan == 2'd3) && (beam == 5'd31) && (slot == 2'd3);
  assign pop            = beam_tvalid && beam_tready;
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_used <= '0;
    end else begin
      credits_used <= credits_used + 2'(group_start) - 2'(pop);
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

  logic        hold_valid;
  logic [31:0] hold_data;
  logic [6:0]  hold_user;
  logic        hold_last;
  logic        output_free;

  assign output_free = !beam_tvalid || beam_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_tvalid <= 1'b0;
      beam_tdata  <= '0;
      beam_tuser  <= '0;
      beam_tlast  <= 1'b0;
      hold_valid  <= 1'b0;
    end else if (output_free) begin
      if (hold_valid) begin
        beam_tvalid <= 1'b1;
        beam_tdata  <= hold_data;
        beam_tuser  <= hold_user;
        beam_tlast  <= hold_last;
        hold_valid  <= sum_valid;
      end else begin
        beam_tvalid <= sum_valid;
        if (sum_valid) begin
          beam_tdata <= result_data;
          beam_tuser <= sum_user;
          beam_tlast <= sum_last;
        end
      end
    end else if (sum_valid) begin
      hold_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid && (hold_valid || !output_free)) begin
      hold_data <= result_data;
      hold_user <= sum_user;
      hold_last <= sum_last;
    end
  end

endmodule
