// ============================================================================
// ack_timing_check.v : core acknowledge low when the port reset ends
// ============================================================================

// One solver step is 1.25 ns, so clk_core (12.5 ns) takes 10 steps and
// clk_reg (40 ns) takes 32, each from a free phase. The register reset may
// change at any step, and the core stays out of reset, which keeps the
// acknowledge up longest.
module ack_timing_check (
  input wire        rst_reg_n,
  input wire        reg_req,
  input wire        reg_we,
  input wire [15:0] reg_addr,
  input wire [31:0] reg_wdata
);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  (* gclk *) reg step;

  reg [3:0] core_count;
  reg [4:0] reg_count;

  always @(posedge step) begin
    core_count <= (core_count == 4'd9) ? 4'd0 : core_count + 4'd1;
    reg_count  <= reg_count + 5'd1;
  end

  initial assume (core_count <= 4'd9);

  wire clk_core = core_count >= 4'd5;
  wire clk_reg  = reg_count >= 5'd16;

  // ==========================================================================
  // Register port and the register file's acknowledge
  // ==========================================================================

  wire reg_rst_n;
  wire core_req;
  reg  core_ack;

  reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_n_in  (rst_reg_n),
    .test_mode (1'b0),
    .rst_n_out (reg_rst_n)
  );

  register_port u_register_port (
    .clk_reg    (clk_reg),
    .rst_reg_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (),
    .reg_rdata  (),
    .clk_core   (clk_core),
    .rst_core_n (1'b1),
    .core_req   (core_req),
    .core_we    (),
    .core_addr  (),
    .core_wdata (),
    .core_ack   (core_ack),
    .core_rdata (32'd0)
  );

  always @(posedge clk_core) begin
    core_ack <= core_req;
  end

  // ==========================================================================
  // Claim
  // ==========================================================================

  // The port's flops start free and the reset is held for the first two
  // edges of clk_reg.
  reg [1:0] start_edges = 2'd0;

  always @(posedge clk_reg) begin
    if (start_edges != 2'd3) begin
      start_edges <= start_edges + 2'd1;
    end
  end

  always @* begin
    if (start_edges < 2'd2) begin
      assume (!rst_reg_n);
    end
  end

  // The reset synchronizer releases the port just after an edge of clk_reg,
  // so where the port is out of reset now and was in reset at the last
  // edge, that edge ended the reset. The acknowledge it sampled is low.
  reg reset_at_edge;
  reg ack_at_edge;

  always @(posedge clk_reg) begin
    reset_at_edge <= reg_rst_n;
    ack_at_edge   <= core_ack;
  end

  always @* begin
    if (start_edges >= 2'd2 && reg_rst_n && !reset_at_edge) begin
      assert (!ack_at_edge);
    end
  end

endmodule
