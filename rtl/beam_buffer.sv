// ============================================================================
// beam_buffer.sv : ping-pong beam spectra between lanes and recombiner
// ============================================================================

module beam_buffer #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  beam_claim,
  output logic                  beam_free,
  input  logic [LANES*32-1:0]   lane_result,
  input  logic [LANES-1:0]      lane_result_valid,

  output logic                  beam_ready,
  input  logic                  beam_rd_en,
  input  logic [8:0]            beam_rd_addr,
  output logic [31:0]           beam_rd_data,
  input  logic                  beam_release
);

  localparam int PASSES = (32 + LANES - 1) / LANES;

  // ==========================================================================
  // SRAM ownership
  // ==========================================================================

  typedef enum logic [1:0] {
    EMPTY,
    CLAIMED,
    FULL
  } buffer_state_t;

  buffer_state_t buffer_state [2];
  logic          claim_select;
  logic          write_select;
  logic          read_select;
  logic          snapshot_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_state[0] <= EMPTY;
      buffer_state[1] <= EMPTY;
      claim_select    <= 1'b0;
      write_select    <= 1'b0;
      read_select     <= 1'b0;
    end else begin
      if (beam_claim) begin
        buffer_state[claim_select] <= CLAIMED;
        claim_select               <= ~claim_select;
      end
      if (snapshot_written) begin
        buffer_state[write_select] <= FULL;
        write_select               <= ~write_select;
      end
      if (beam_release) begin
        buffer_state[read_select] <= EMPTY;
        read_select               <= ~read_select;
      end
    end
  end

  assign beam_free  = (buffer_state[claim_select] == EMPTY);
  assign beam_ready = (buffer_state[read_select] == FULL);

  // ==========================================================================
  // Lane result writes
  // ==========================================================================

  // Lane 0 has a beam in every pass, so its result marks every set of lane results.
  logic             set_pending;
  logic [7:0]       set_valid;
  logic [2:0]       set_lane;
  logic [3:0]       set_subband;
  logic [4:0]       set_beam_base;
  logic [3:0]       set_pass;
  logic             set_last_lane;
  logic             snapshot_last_set;

  assign set_last_lane     = (set_lane == 3'(LANES - 1));
  assign snapshot_last_set = (set_pass == 4'(PASSES - 1)) && (set_subband == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_pending   <= 1'b0;
      set_valid     <= '0;
      set_lane      <= '0;
      set_subband   <= '0;
      set_beam_base <= '0;
      set_pass      <= '0;
    end else if (lane_result_valid[0]) begin
      set_pending <= 1'b1;
      set_valid   <= 8'(lane_result_valid);
      set_lane    <= '0;
    end else if (set_pending) begin
      set_lane <= set_lane + 3'd1;
      if (set_last_lane) begin
        set_pending <= 1'b0;
        set_subband <= set_subband + 4'd1;
        if (set_subband == 4'd15) begin
          if (snapshot_last_set) begin
            set_pass      <= '0;
            set_beam_base <= '0;
          end else begin
            set_pass      <= set_pass + 4'd1;
            set_beam_base <= set_beam_base + 5'(LANES);
          end
        end
      end
    end
  end

  // Write register ahead of the SRAM pins
  logic [4:0]  write_beam;
  logic        write_enable;
  logic        write_last;
  logic [8:0]  write_address;
  logic [31:0] write_data;

  assign write_beam = set_beam_base + 5'(set_lane);

  // Lane select, bounded to the lanes that exist
  logic [31:0] selected_result;

  always_comb begin
    selected_result = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (set_lane == 3'(lane)) begin
        selected_result = lane_result[32*lane +: 32];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable     <= 1'b0;
      write_last       <= 1'b0;
      snapshot_written <= 1'b0;
    end else begin
      write_enable     <= set_pending && set_valid[set_lane];
      write_last       <= set_pending && set_last_lane && snapshot_last_set;
      snapshot_written <= write_last;
    end
  end

  always_ff @(posedge clk) begin
    if (set_pending) begin
      write_address <= {write_beam, set_subband};
      write_data    <= selected_result;
    end
  end

  // ==========================================================================
  // SRAMs and read capture
  // ==========================================================================

  logic        write_bank0;
  logic        write_bank1;
  logic        read_bank0;
  logic        read_bank1;
  logic [8:0]  address_bank0;
  logic [8:0]  address_bank1;
  logic [31:0] read_data0;
  logic [31:0] read_data1;

  assign write_bank0   = write_enable && !write_select;
  assign write_bank1   = write_enable && write_select;
  assign read_bank0    = beam_rd_en && !read_select;
  assign read_bank1    = beam_rd_en && read_select;
  assign address_bank0 = write_bank0 ? write_address : beam_rd_addr;
  assign address_bank1 = write_bank1 ? write_address : beam_rd_addr;

  sram_512x32 u_beam0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .cs        (write_bank0 | read_bank0),
    .we        (write_bank0),
    .addr      (address_bank0),
    .wdata     (write_data),
    .rdata     (read_data0)
  );

  sram_512x32 u_beam1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .cs        (write_bank1 | read_bank1),
    .we        (write_bank1),
    .addr      (address_bank1),
    .wdata     (write_data),
    .rdata     (read_data1)
  );

  // Capture registers at the macros' read data pins, with nothing in between
  logic [31:0] read_capture0;
  logic [31:0] read_capture1;
  logic        read_select_1;
  logic        read_select_2;

  always_ff @(posedge clk) begin
    read_capture0 <= read_data0;
    read_capture1 <= read_data1;
  end

  // The read bank is delayed with the data, because a release may follow the last read at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select_1 <= 1'b0;
      read_select_2 <= 1'b0;
    end else begin
      read_select_1 <= read_select;
      read_select_2 <= read_select_1;
    end
  end

  assign beam_rd_data = read_select_2 ? read_capture1 : read_capture0;

endmodule
