// ============================================================================
// channelizer.sv : polyphase channelizer with history SRAMs and FFT
// ============================================================================

module channelizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        test_mode,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [4:0]  in_stave,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,

  input  logic        snap_free,
  output logic        snap_wr_en,
  output logic [8:0]  snap_wr_addr,
  output logic [31:0] snap_wr_data,
  output logic        snap_wr_done
);

  // ========================================================================
  // Port arbitration
  // ========================================================================

  // A started job keeps the history port for 16 contiguous reads. Between
  // jobs the FIFO head is written first, because a job that waits for its
  // turn loses nothing while a full FIFO would lower the stream's ready.
  logic [31:0] pending;
  logic        job_active;
  logic [3:0]  job_branch;
  logic [4:0]  job_stave;
  logic [1:0]  job_frame;
  logic [1:0]  job_history;
  logic        snapshot_busy;
  logic        done_delay;
  logic        write_grant;
  logic        snapshot_allowed;
  logic        job_waiting;
  logic        job_start;
  logic        read_now;
  logic [3:0]  read_branch;
  logic        job_last_read;

  // The first job of a snapshot ignores snap_free in the done cycle and the
  // cycle after it, while the buffer's flag still shows the old SRAM.
  assign write_grant      = in_valid && !pending[in_stave] && !job_active;
  assign snapshot_allowed = !snapshot_busy && snap_free && !snap_wr_done && !done_delay;
  assign job_waiting      = pending[job_stave] && ((job_stave != 5'd0) || snapshot_allowed);
  assign job_start        = !job_active && !write_grant && job_waiting;
  assign read_now         = job_start || job_active;
  assign read_branch      = job_active ? job_branch : 4'd0;
  assign job_last_read    = job_active && (job_branch == 4'd15);
  assign in_ready         = write_grant;

  // ========================================================================
  // Write position
  // ========================================================================

  // The ingress keeps every stave aligned, so one branch and frame count
  // serves all staves. Frame m goes to SRAM m mod 4.
  logic [3:0] write_branch;
  logic [1:0] write_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_branch <= 4'd0;
      write_frame  <= 2'd0;
    end else if (write_grant && (in_stave == 5'd31)) begin
      write_branch <= write_branch + 4'd1;
      if (write_branch == 4'd15) begin
        write_frame <= write_frame + 2'd1;
      end
    end
  end

  // ========================================================================
  // Jobs and pending bits
  // ========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 32'd0;
    end else begin
      if (write_grant && (write_branch == 4'd15)) begin
        pending[in_stave] <= 1'b1;
      end
      if (job_last_read) begin
        pending[job_stave] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active  <= 1'b0;
      job_branch  <= 4'd0;
      job_stave   <= 5'd0;
      job_frame   <= 2'd0;
      job_history <= 2'd0;
    end else if (job_start) begin
      job_active <= 1'b1;
      job_branch <= 4'd1;
    end else if (job_active) begin
      job_branch <= job_branch + 4'd1;
      if (job_last_read) begin
        job_active <= 1'b0;
        job_stave  <= job_stave + 5'd1;
        if (job_stave == 5'd31) begin
          job_frame <= job_frame + 2'd1;
          if (job_history != 2'd3) begin
            job_history <= job_history + 2'd1;
          end
        end
      end
    end
  end

  // ========================================================================
  // History SRAM requests
  // ========================================================================

  logic [3:0]  request_cs;
  logic [3:0]  request_we;
  logic [8:0]  request_address [4];
  logic [31:0] request_data    [4];

  for (genvar j = 0; j < 4; j++) begin : g_request
    logic write_here;

    assign write_here = write_grant && (write_frame == 2'(j));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        request_cs[j] <= 1'b0;
        request_we[j] <= 1'b0;
      end else begin
        request_cs[j] <= read_now || write_here;
        request_we[j] <= write_here;
      end
    end

    always_ff @(posedge clk) begin
      request_address[j] <= read_now ? {job_stave, read_branch} : {in_stave, write_branch};
      request_data[j]    <= {4'd0, in_q, 4'd0, in_i};
    end
  end

  logic [3:0][31:0] history_data;

  sram_512x32 u_hist0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .cs        (request_cs[0]),
    .we        (request_we[0]),
    .addr      (request_address[0]),
    .wdata     (request_data[0]),
    .rdata     (history_data[0])
  );

  sram_512x32 u_hist1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .cs        (request_cs[1]),
    .we        (request_we[1]),
    .addr      (request_address[1]),
    .wdata     (request_data[1]),
    .rdata     (history_data[1])
  );

  sram_512x32 u_hist2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .cs        (request_cs[2]),
    .we        (request_we[2]),
    .addr      (request_address[2]),
    .wdata     (request_data[2]),
    .rdata     (history_data[2])
  );

  sram_512x32 u_hist3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .cs        (request_cs[3]),
    .we        (request_we[3]),
    .addr      (request_address[3]),
    .wdata     (request_data[3]),
    .rdata     (history_data[3])
  );

  // ========================================================================
  // Read tracking
  // ========================================================================

  logic       issue_valid;
  logic       issue_last;
  logic [4:0] issue_stave;
  logic [3:0] issue_branch;
  logic [1:0] issue_frame;
  logic [1:0] issue_history;
  logic       read_valid;
  logic       read_last;
  logic [4:0] read_stave;
  logic [3:0] read_position;
  logic [1:0] read_frame;
  logic [1:0] read_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid   <= 1'b0;
      issue_last    <= 1'b0;
      issue_stave   <= 5'd0;
      issue_branch  <= 4'd0;
      issue_frame   <= 2'd0;
      issue_history <= 2'd0;
      read_valid    <= 1'b0;
      read_last     <= 1'b0;
      read_stave    <= 5'd0;
      read_position <= 4'd0;
      read_frame    <= 2'd0;
      read_history  <= 2'd0;
    end else begin
      issue_valid   <= read_now;
      issue_last    <= job_last_read && (job_stave == 5'd31);
      issue_stave   <= job_stave;
      issue_branch  <= read_branch;
      issue_frame   <= job_frame;
      issue_history <= job_history;
      read_valid    <= issue_valid;
      read_last     <= issue_valid && issue_last;
      read_stave    <= issue_stave;
      read_position <= issue_branch;
      read_frame    <= issue_frame;
      read_history  <= issue_history;
    end
  end

  // ========================================================================
  // Snapshot flush
  // ========================================================================

  // After the last job of a snapshot, 32 invalid samples push its last
  // outputs out of the FFT (24 are needed) and keep the frames aligned.
  logic       flushing;
  logic [4:0] flush_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flushing      <= 1'b0;
      flush_count   <= 5'd0;
      snap_wr_done  <= 1'b0;
      done_delay    <= 1'b0;
      snapshot_busy <= 1'b0;
    end else begin
      if (read_valid && read_last) begin
        flushing    <= 1'b1;
        flush_count <= 5'd0;
      end else if (flushing) begin
        flush_count <= flush_count + 5'd1;
        if (flush_count == 5'd31) begin
          flushing <= 1'b0;
        end
      end
      snap_wr_done <= flushing && (flush_count == 5'd31);
      done_delay   <= snap_wr_done;
      if (job_start && (job_stave == 5'd0)) begin
        snapshot_busy <= 1'b1;
      end else if (snap_wr_done) begin
        snapshot_busy <= 1'b0;
      end
    end
  end

  // ========================================================================
  // Datapath clock
  // ========================================================================

  // The FIR and FFT advance only on a history read or a flush sample. In
  // reset the clock runs only while a register of theirs with a reset is
  // still set. A simulation that starts in reset gives each register its
  // reset at a clock edge, so one edge clears them all and the gate then
  // shuts, while the data registers, which have no reset, hold.
  logic        advance;
  logic        advance_done;
  logic        datapath_enable;
  logic        datapath_clk;
  logic [33:0] fir_tag_registers;
  logic [93:0] fft_tag_registers;
  logic [3:0]  sample_position;

  assign advance         = read_valid || flushing;
  assign datapath_enable = rst_n ? advance : (|{fir_tag_registers, fft_tag_registers});
  assign sample_position = read_valid ? read_position : flush_count[3:0];

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_done <= 1'b0;
    end else begin
      advance_done <= advance;
    end
  end

  // ========================================================================
  // Branch sums and FFT
  // ========================================================================

  logic signed [15:0] branch_i;
  logic signed [15:0] branch_q;
  logic               branch_valid;
  logic [4:0]         branch_stave;
  logic [3:0]         branch_position;

  channelizer_fir u_fir (
    .clk             (datapath_clk),
    .rst_n           (rst_n),
    .history_data    (history_data),
    .sample_valid    (read_valid),
    .sample_stave    (read_stave),
    .sample_position (sample_position),
    .sample_frame    (read_frame),
    .sample_history  (read_history),
    .branch_i        (branch_i),
    .branch_q        (branch_q),
    .branch_valid    (branch_valid),
    .branch_stave    (branch_stave),
    .branch_position (branch_position),
    .tag_registers   (fir_tag_registers)
  );

  logic signed [20:0] subband_i;
  logic signed [20:0] subband_q;
  logic [3:0]         subband_position;
  logic [5:0]         subband_tag;

  channelizer_fft u_fft (
    .clk          (datapath_clk),
    .rst_n        (rst_n),
    .in_i         (branch_i),
    .in_q         (branch_q),
    .in_position  (branch_position),
    .in_tag       ({branch_valid, branch_stave}),
    .out_i        (subband_i),
    .out_q        (subband_q),
    .out_position (subband_position),
    .out_tag      (subband_tag),
    .tag_registers (fft_tag_registers)
  );

  // The first edge of a reset clears every tag, and the gate then shuts.
  property datapath_shut_in_reset;
    @(negedge clk) disable iff ($isunknown({rst_n, datapath_enable, fir_tag_registers, fft_tag_registers}))
      !rst_n |-> !(datapath_enable || (|{fir_tag_registers, fft_tag_registers}));
  endproperty
  assert property (datapath_shut_in_reset)
    else $error("channelizer: datapath clock runs on in reset");

  // ========================================================================
  // Snapshot words
  // ========================================================================

  function automatic logic [15:0] round_saturate(input logic signed [20:0] value);
    logic signed [21:0] rounded;
    logic signed [17:0] shifted;
    rounded = 22'(value) + 22'sd8;
    shifted = rounded[21:4];
    if (shifted > 18'sd32767) begin
      round_saturate = 16'h7FFF;
    end else if (shifted < -18'sd32768) begin
      round_saturate = 16'h8000;
    end else begin
      round_saturate = shifted[15:0];
    end
  endfunction

  // Output position p carries subband bitreverse(p).
  logic [3:0] subband;

  assign subband = {subband_position[0], subband_position[1], subband_position[2], subband_position[3]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_wr_en <= 1'b0;
    end else begin
      snap_wr_en <= advance_done && subband_tag[5];
    end
  end

  always_ff @(posedge clk) begin
    if (advance_done && subband_tag[5]) begin
      snap_wr_addr <= {subband, subband_tag[4:0]};
      snap_wr_data <= {round_saturate(subband_q), round_saturate(subband_i)};
    end
  end

endmodule
