// ============================================================================
// snapshot_buffer.sv : ping-pong subband snapshot SRAMs
// ============================================================================

module snapshot_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  output logic        snap_free,
  input  logic        snap_wr_en,
  input  logic [8:0]  snap_wr_addr,
  input  logic [31:0] snap_wr_data,
  input  logic        snap_wr_done,

  output logic        snap_ready,
  input  logic        snap_rd_en,
  input  logic [8:0]  snap_rd_addr,
  output logic [31:0] snap_word,
  input  logic        snap_release
);

  // ========================================================================
  // Ownership
  // ========================================================================

  logic [1:0] full;
  logic [1:0] full_next;
  logic       write_select;
  logic       write_select_next;
  logic       read_select;
  logic       read_select_next;

  always_comb begin
    full_next = full;
    if (snap_wr_done) begin
      full_next[write_select] = 1'b1;
    end
    if (snap_release) begin
      full_next[read_select] = 1'b0;
    end
  end

  assign write_select_next = write_select ^ snap_wr_done;
  assign read_select_next  = read_select ^ snap_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full         <= 2'b00;
      write_select <= 1'b0;
      read_select  <= 1'b0;
      snap_free    <= 1'b0;
      snap_ready   <= 1'b0;
    end else begin
      full         <= full_next;
      write_select <= write_select_next;
      read_select  <= read_select_next;
      snap_free    <= !full_next[write_select_next];
      snap_ready   <= full_next[read_select_next];
    end
  end

  // ========================================================================
  // SRAMs
  // ========================================================================

  logic [1:0]  sram_cs;
  logic [1:0]  sram_we;
  logic [8:0]  sram_address [2];
  logic [31:0] sram_data    [2];

  for (genvar k = 0; k < 2; k++) begin : g_port
    logic write_here;

    assign write_here      = snap_wr_en && (write_select == 1'(k));
    assign sram_cs[k]      = write_here || (snap_rd_en && (read_select == 1'(k)));
    assign sram_we[k]      = write_here;
    assign sram_address[k] = write_here ? snap_wr_addr : snap_rd_addr;
  end

  sram_512x32 u_snap0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .cs        (sram_cs[0]),
    .we        (sram_we[0]),
    .addr      (sram_address[0]),
    .wdata     (snap_wr_data),
    .rdata     (sram_data[0])
  );

  sram_512x32 u_snap1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .cs        (sram_cs[1]),
    .we        (sram_we[1]),
    .addr      (sram_address[1]),
    .wdata     (snap_wr_data),
    .rdata     (sram_data[1])
  );

  // ========================================================================
  // Read capture and broadcast
  // ========================================================================

  logic [31:0] capture [2];
  logic        read_sram;
  logic        read_capture;
  logic        select_sram;
  logic        select_capture;

  always_ff @(posedge clk) begin
    capture[0] <= sram_data[0];
    capture[1] <= sram_data[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sram      <= 1'b0;
      read_capture   <= 1'b0;
      select_sram    <= 1'b0;
      select_capture <= 1'b0;
      snap_word      <= 32'd0;
    end else begin
      read_sram      <= snap_rd_en;
      read_capture   <= read_sram;
      select_sram    <= read_select;
      select_capture <= select_sram;
      if (read_capture) begin
        snap_word <= capture[select_capture];
      end
    end
  end

endmodule
