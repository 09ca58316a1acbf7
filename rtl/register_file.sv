// ============================================================================
// register_file.sv : configuration and status registers, core clock
// ============================================================================

module register_file #(
  parameter int LANES = 4,
  parameter logic [7:0] REVISION = 8'h03
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // Access from the register port
  input  logic         core_req,
  input  logic         core_we,
  input  logic [15:0]  core_addr,
  input  logic [31:0]  core_wdata,
  output logic         core_ack,
  output logic [31:0]  core_rdata,

  // Events and state
  input  logic         event_order_error,
  input  logic         event_discard,
  input  logic         event_input_stall,
  input  logic         ping_taken,
  input  logic [15:0]  range_count,
  input  logic [3:0]   range_zone,

  // Configuration
  output logic [23:0]  cfg_beam_start,
  output logic [23:0]  cfg_beam_spacing,
  output logic [7:0]   cfg_carrier,
  output logic [4:0]   cfg_zone_count,
  output logic [255:0] cfg_zone_boundary,
  output logic [383:0] cfg_zone_curv,
  output logic         cfg_ping_pending,
  output logic [63:0]  cfg_fan_map
);

  // ==========================================================================
  // Address map
  // ==========================================================================

  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_STATUS        = 16'h0001;
  localparam logic [15:0] ADDR_DISCARD_COUNT = 16'h0002;
  localparam logic [15:0] ADDR_RANGE         = 16'h0003;
  localparam logic [15:0] ADDR_BEAM_START    = 16'h0004;
  localparam logic [15:0] ADDR_BEAM_SPACING  = 16'h0005;
  localparam logic [15:0] ADDR_CARRIER       = 16'h0006;
  localparam logic [15:0] ADDR_FAN_MAP0      = 16'h0007;
  localparam logic [15:0] ADDR_FAN_MAP1      = 16'h0008;
  localparam logic [15:0] ADDR_ZONE_COUNT    = 16'h0009;
  localparam logic [15:0] ADDR_PING          = 16'h000A;
  localparam logic [11:0] PAGE_BOUNDARY      = 12'h001;
  localparam logic [11:0] PAGE_CURV          = 12'h002;

  // Revision field
  logic [7:0] revision;

  revision_tie #(
    .VALUE (REVISION)
  ) u_revision (
    .revision (revision)
  );

  // ==========================================================================
  // Access control
  // ==========================================================================

  logic access;
  logic write_access;
  logic read_access;
  logic [3:0] zone_index;
  logic boundary_hit;
  logic curv_hit;

  assign access       = core_req && !core_ack;
  assign write_access = access && core_we;
  assign read_access  = access && !core_we;
  assign zone_index   = core_addr[3:0];
  assign boundary_hit = (core_addr[15:4] == PAGE_BOUNDARY);
  assign curv_hit     = (core_addr[15:4] == PAGE_CURV);

  // Acknowledge level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= core_req;
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  // The configuration and zone registers change only on a register write,
  // so their clock runs only in the cycle of a write access. The gate is
  // held open in reset, so that the registers also see the reset in a
  // simulation that starts with it asserted.
  logic config_clk;
  logic config_enable;

  assign config_enable = write_access | ~rst_n;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_beam_start   <= 24'hFC0000;
      cfg_beam_spacing <= 24'h004000;
      cfg_carrier      <= 8'd32;
      cfg_fan_map      <= 64'hFEDCBA98_76543210;
      cfg_zone_count   <= 5'd1;
    end else begin
      case (core_addr)
        ADDR_BEAM_START:   cfg_beam_start       <= core_wdata[23:0];
        ADDR_BEAM_SPACING: cfg_beam_spacing     <= core_wdata[23:0];
        ADDR_CARRIER:      cfg_carrier          <= core_wdata[7:0];
        ADDR_FAN_MAP0:     cfg_fan_map[31:0]    <= core_wdata;
        ADDR_FAN_MAP1:     cfg_fan_map[63:32]   <= core_wdata;
        ADDR_ZONE_COUNT:   cfg_zone_count       <= core_wdata[4:0];
        default: ;
      endcase
    end
  end

  // Zone tables
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_zone_boundary <= '0;
      cfg_zone_curv     <= '0;
    end else begin
      for (int zone = 0; zone < 16; zone++) begin
        if (boundary_hit && (zone_index == 4'(zone))) begin
          cfg_zone_boundary[16*zone +: 16] <= core_wdata[15:0];
        end
        if (curv_hit && (zone_index == 4'(zone))) begin
          cfg_zone_curv[24*zone +: 24] <= core_wdata[23:0];
        end
      end
    end
  end

  // ==========================================================================
  // Ping request
  // ==========================================================================

  logic ping_write;

  assign ping_write = write_access && (core_addr == ADDR_PING);

  // A write in the cycle of ping_taken leaves the request pending for the
  // next snapshot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ping_pending <= 1'b0;
    end else if (ping_write) begin
      cfg_ping_pending <= 1'b1;
    end else if (ping_taken) begin
      cfg_ping_pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Status and counters
  // ==========================================================================

  logic        order_error;
  logic        input_stall;
  logic [15:0] discard_count;
  logic        status_write;

  assign status_write = write_access && (core_addr == ADDR_STATUS);

  // Status bits, a new event wins over a clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_error <= 1'b0;
      input_stall <= 1'b0;
    end else begin
      if (event_order_error) begin
        order_error <= 1'b1;
      end else if (status_write && core_wdata[0]) begin
        order_error <= 1'b0;
      end
      if (event_input_stall) begin
        input_stall <= 1'b1;
      end else if (status_write && core_wdata[1]) begin
        input_stall <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_count <= '0;
    end else if (event_discard && (discard_count != 16'hFFFF)) begin
      discard_count <= discard_count + 16'd1;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_value;
  logic [15:0] boundary_value;
  logic [23:0] curv_value;

  always_comb begin
    boundary_value = '0;
    curv_value     = '0;
    for (int zone = 0; zone < 16; zone++) begin
      if (zone_index == 4'(zone)) begin
        boundary_value = cfg_zone_boundary[16*zone +: 16];
        curv_value     = cfg_zone_curv[24*zone +: 24];
      end
    end
  end

  always_comb begin
    read_value = '0;
    case (core_addr)
      ADDR_ID:            read_value = {16'h5AB0, 8'(LANES), revision};
      ADDR_STATUS:        read_value = {30'd0, input_stall, order_error};
      ADDR_DISCARD_COUNT: read_value = {16'd0, discard_count};
      ADDR_RANGE:         read_value = {12'd0, range_zone, range_count};
      ADDR_BEAM_START:    read_value = {8'd0, cfg_beam_start};
      ADDR_BEAM_SPACING:  read_value = {8'd0, cfg_beam_spacing};
      ADDR_CARRIER:       read_value = {24'd0, cfg_carrier};
      ADDR_FAN_MAP0:      read_value = cfg_fan_map[31:0];
      ADDR_FAN_MAP1:      read_value = cfg_fan_map[63:32];
      ADDR_ZONE_COUNT:    read_value = {27'd0, cfg_zone_count};
      ADDR_PING:          read_value = {31'd0, cfg_ping_pending};
      default: begin
        if (boundary_hit) begin
          read_value = {16'd0, boundary_value};
        end else if (curv_hit) begin
          read_value = {8'd0, curv_value};
        end
      end
    endcase
  end

  // Read data, no reset, held until the next read
  always_ff @(posedge clk) begin
    if (read_access) begin
      core_rdata <= read_value;
    end
  end

endmodule
