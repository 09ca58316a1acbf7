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
  logic req_level_last;
  logic req_recent;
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

  // Once reg_ack is low no acknowledge of an earlier access can reach the
  // synchronizer, so the port is idle and ack_sync need not be low.
  assign port_idle = !req_level && !reg_ack;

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

  // Request level one edge later
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      req_level_last <= 1'b0;
    end else begin
      req_level_last <= req_level;
    end
  end

  // ==========================================================================
  // Acknowledge and read data
  // ==========================================================================

  // A core reset can drop the acknowledge before the request falls and then
  // repeat the access, whose acknowledge ends at most two crossing wires and
  // four core periods (75 ns) after the request level falls. reg_ack
  // therefore follows ack_sync over the request level stretched by one edge,
  // so that it falls no earlier than the second edge after the request level
  // and the synchronizer samples only the repeat's end from then on. The
  // level can only fall with reg_ack high, so the stretch never raises it.
  assign req_recent = req_level || req_level_last;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      reg_ack <= 1'b0;
    end else if (req_recent && ack_sync) begin
      reg_ack <= 1'b1;
    end else if (!req_recent && !ack_sync) begin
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
