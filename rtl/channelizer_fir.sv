// ============================================================================
// channelizer_fir.sv : history capture and four-tap polyphase sums
// ============================================================================

module channelizer_fir (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [3:0][31:0]   history_data,
  input  logic               sample_valid,
  input  logic [4:0]         sample_stave,
  input  logic [3:0]         sample_position,
  input  logic [1:0]         sample_frame,
  input  logic [1:0]         sample_history,

  output logic signed [15:0] branch_i,
  output logic signed [15:0] branch_q,
  output logic               branch_valid,
  output logic [4:0]         branch_stave,
  output logic [3:0]         branch_position,
  output logic [33:0]        tag_registers
);

  // ========================================================================
  // Prototype filter
  // ========================================================================

  // The values are the specification's 64-tap prototype, indexed by
  // 16 * (3 - tap) + branch.
  function automatic logic signed [15:0] prototype(input logic [5:0] index);
    case (index)
      6'd0:  prototype = -16'sd7;
      6'd1:  prototype = -16'sd34;
      6'd2:  prototype = -16'sd84;
      6'd3:  prototype = -16'sd164;
      6'd4:  prototype = -16'sd277;
      6'd5:  prototype = -16'sd426;
      6'd6:  prototype = -16'sd606;
      6'd7:  prototype = -16'sd810;
      6'd8:  prototype = -16'sd1024;
      6'd9:  prototype = -16'sd1226;
      6'd10: prototype = -16'sd1392;
      6'd11: prototype = -16'sd1486;
      6'd12: prototype = -16'sd1473;
      6'd13: prototype = -16'sd1311;
      6'd14: prototype = -16'sd960;
      6'd15: prototype = -16'sd384;
      6'd16: prototype = 16'sd452;
      6'd17: prototype = 16'sd1569;
      6'd18: prototype = 16'sd2980;
      6'd19: prototype = 16'sd4683;
      6'd20: prototype = 16'sd6659;
      6'd21: prototype = 16'sd8873;
      6'd22: prototype = 16'sd11276;
      6'd23: prototype = 16'sd13800;
      6'd24: prototype = 16'sd16367;
      6'd25: prototype = 16'sd18891;
      6'd26: prototype = 16'sd21280;
      6'd27: prototype = 16'sd23442;
      6'd28: prototype = 16'sd25291;
      6'd29: prototype = 16'sd26751;
      6'd30: prototype = 16'sd27761;
      6'd31: prototype = 16'sd28277;
      6'd32: prototype = 16'sd28277;
      6'd33: prototype = 16'sd27761;
      6'd34: prototype = 16'sd26751;
      6'd35: prototype = 16'sd25291;
      6'd36: prototype = 16'sd23442;
      6'd37: prototype = 16'sd21280;
      6'd38: prototype = 16'sd18891;
      6'd39: prototype = 16'sd16367;
      6'd40: prototype = 16'sd13800;
      6'd41: prototype = 16'sd11276;
      6'd42: prototype = 16'sd8873;
      6'd43: prototype = 16'sd6659;
      6'd44: prototype = 16'sd4683;
      6'd45: prototype = 16'sd2980;
      6'd46: prototype = 16'sd1569;
      6'd47: prototype = 16'sd452;
      6'd48: prototype = -16'sd384;
      6'd49: prototype = -16'sd960;
      6'd50: prototype = -16'sd1311;
      6'd51: prototype = -16'sd1473;
      6'd52: prototype = -16'sd1486;
      6'd53: prototype = -16'sd1392;
      6'd54: prototype = -16'sd1226;
      6'd55: prototype = -16'sd1024;
      6'd56: prototype = -16'sd810;
      6'd57: prototype = -16'sd606;
      6'd58: prototype = -16'sd426;
      6'd59: prototype = -16'sd277;
      6'd60: prototype = -16'sd164;
      6'd61: prototype = -16'sd84;
      6'd62: prototype = -16'sd34;
      default: prototype = -16'sd7;
    endcase
  endfunction

  // ========================================================================
  // Capture and coefficient select
  // ========================================================================

  // SRAM j holds tap (frame - j) mod 4. A tap older than the frames seen
  // since reset is masked, which also clears the flush samples.
  logic signed [11:0] capture_i           [4];
  logic signed [11:0] capture_q           [4];
  logic signed [15:0] capture_coefficient [4];
  logic [3:0]         capture_mask;
  logic               capture_valid;
  logic [4:0]         capture_stave;
  logic [3:0]         capture_position;

  for (genvar j = 0; j < 4; j++) begin : g_tap
    logic [1:0] tap;

    assign tap = sample_frame - 2'(j);

    always_ff @(posedge clk) begin
      capture_i[j]           <= history_data[j][11:0];
      capture_q[j]           <= history_data[j][27:16];
      capture_coefficient[j] <= prototype({2'd3 - tap, sample_position});
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_mask[j] <= 1'b0;
      end else begin
        capture_mask[j] <= sample_valid && (tap <= sample_history);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid    <= 1'b0;
      capture_stave    <= 5'd0;
      capture_position <= 4'd0;
    end else begin
      capture_valid    <= sample_valid;
      capture_stave    <= sample_stave;
      capture_position <= sample_position;
    end
  end

  // ========================================================================
  // Products
  // ========================================================================

  logic signed [27:0] product_i [4];
  logic signed [27:0] product_q [4];
  logic               product_valid;
  logic [4:0]         product_stave;
  logic [3:0]         product_position;

  for (genvar j = 0; j < 4; j++) begin : g_product
    logic signed [11:0] masked_i;
    logic signed [11:0] masked_q;

    assign masked_i = capture_i[j] & {12{capture_mask[j]}};
    assign masked_q = capture_q[j] & {12{capture_mask[j]}};

    always_ff @(posedge clk) begin
      product_i[j] <= masked_i * capture_coefficient[j];
      product_q[j] <= masked_q * capture_coefficient[j];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid    <= 1'b0;
      product_stave    <= 5'd0;
      product_position <= 4'd0;
    end else begin
      product_valid    <= capture_valid;
      product_stave    <= capture_stave;
      product_position <= capture_position;
    end
  end

  // ========================================================================
  // Branch sums
  // ========================================================================

  logic signed [29:0] sum_i;
  logic signed [29:0] sum_q;

  assign sum_i = 30'(product_i[0]) + 30'(product_i[1]) + 30'(product_i[2]) + 30'(product_i[3]) + 30'sd1024;
  assign sum_q = 30'(product_q[0]) + 30'(product_q[1]) + 30'(product_q[2]) + 30'(product_q[3]) + 30'sd1024;

  // The sum of |h| over any branch is at most 32001, so bits 26:11 hold the
  // rounded result without saturation.
  always_ff @(posedge clk) begin
    branch_i <= sum_i[26:11];
    branch_q <= sum_q[26:11];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_valid    <= 1'b0;
      branch_stave    <= 5'd0;
      branch_position <= 4'd0;
    end else begin
      branch_valid    <= product_valid;
      branch_stave    <= product_stave;
      branch_position <= product_position;
    end
  end

  // Every register with a reset, for the datapath gate in reset
  assign tag_registers = {capture_mask, capture_valid, capture_stave, capture_position,
                          product_valid, product_stave, product_position,
                          branch_valid, branch_stave, branch_position};

endmodule
