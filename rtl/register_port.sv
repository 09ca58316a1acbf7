// ============================================================================
// register_port.sv : register request handshake across the clocks
// ============================================================================

module register_port (
  // Register clock side
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core clock side
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        core_req,
  output logic        core_we,
  output logic [15:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic req_level;
  logic ack_sync;
  logic port_idle;

  // ==========================================================================
  // Crossings
  // ==========================================================================

  // The request synchronizer runs on the core clock and reset. The
  // acknowledge level it answers with is a register of the register file.
  sync_2ff u_req_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (req_level),
    .q     (core_req)
  );

  sync_2ff u_ack_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (core_ack),
    .q     (ack_sync)
  );

  // ==========================================================================
  // Request capture
  // ==========================================================================

  // After a short core reset the core can repeat an access whose request is
  // still up, and its late acknowledge ends within four core cycles of the
  // request falling. The master raises its next request one edge after it
  // samples reg_ack low at the earliest, so that acknowledge has left the
  // synchronizer before the next capture.
  assign port_idle = !req_level && !reg_ack && !ack_sync;

  // Held fields, no reset
  always_ff @(posedge clk_reg) begin
    if (port_idle && reg_req) begin
      core_we    <= reg_we;
      core_addr  <= reg_addr;
      core_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      req_level <= 1'b0;
    end else if (port_idle && reg_req) begin
      req_level <= 1'b1;
    end else if (reg_ack && !reg_req) begin
      req_level <= 1'b0;
    end
  end

  // ==========================================================================
  // Acknowledge and read data
  // ==========================================================================

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      reg_ack <= 1'b0;
    end else if (req_level && ack_sync) begin
      reg_ack <= 1'b1;
    end else if (!req_level && !ack_sync) begin
      reg_ack <= 1'b0;
    end
  end

  // Read data, no reset
  always_ff @(posedge clk_reg) begin
    if (req_level && ack_sync && !reg_ack) begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
