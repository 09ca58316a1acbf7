// ============================================================================
// channelizer_twiddle.sv : twiddle rotation between the FFT halves
// ============================================================================

module channelizer_twiddle (
  input  logic               clk,
  input  logic               rst_n,

  input  logic signed [17:0] in_i,
  input  logic signed [17:0] in_q,
  input  logic [3:0]         in_position,
  input  logic [5:0]         in_tag,

  output logic signed [18:0] out_i,
  output logic signed [18:0] out_q,
  output logic [3:0]         out_position,
  output logic [5:0]         out_tag,
  output logic [29:0]        tag_registers
);

  // ========================================================================
  // Twiddle select
  // ========================================================================

  // Position 8*k1 + 4*k2 + n3 takes exponent n3 * (k1 + 2*k2).
  logic [3:0]         exponent;
  logic signed [15:0] twiddle_real;
  logic signed [15:0] twiddle_imag;

  assign exponent = {2'b00, in_position[1:0]} * {2'b00, in_position[2], in_position[3]};

  // Exponents 5, 7 and 8 never occur, and the default is exponent 9.
  always_comb begin
    case (exponent)
      4'd0: begin
        twiddle_real = 16'sd16384;
        twiddle_imag = 16'sd0;
      end
      4'd1: begin
        twiddle_real = 16'sd15137;
        twiddle_imag = -16'sd6270;
      end
      4'd2: begin
        twiddle_real = 16'sd11585;
        twiddle_imag = -16'sd11585;
      end
      4'd3: begin
        twiddle_real = 16'sd6270;
        twiddle_imag = -16'sd15137;
      end
      4'd4: begin
        twiddle_real = 16'sd0;
        twiddle_imag = -16'sd16384;
      end
      4'd6: begin
        twiddle_real = -16'sd11585;
        twiddle_imag = -16'sd11585;
      end
      default: begin
        twiddle_real = -16'sd15137;
        twiddle_imag = 16'sd6270;
      end
    endcase
  end

  logic signed [17:0] operand_i;
  logic signed [17:0] operand_q;
  logic signed [15:0] operand_real;
  logic signed [15:0] operand_imag;
  logic [3:0]         operand_position;
  logic [5:0]         operand_tag;

  always_ff @(posedge clk) begin
    operand_i    <= in_i;
    operand_q    <= in_q;
    operand_real <= twiddle_real;
    operand_imag <= twiddle_imag;
  end

  // ========================================================================
  // Products
  // ========================================================================

  logic signed [33:0] product_ir;
  logic signed [33:0] product_qi;
  logic signed [33:0] product_ii;
  logic signed [33:0] product_qr;
  logic [3:0]         product_position;
  logic [5:0]         product_tag;

  always_ff @(posedge clk) begin
    product_ir <= operand_i * operand_real;
    product_qi <= operand_q * operand_imag;
    product_ii <= operand_i * operand_imag;
    product_qr <= operand_q * operand_real;
  end

  // ========================================================================
  // Rounded sums
  // ========================================================================

  logic signed [34:0] sum_i;
  logic signed [34:0] sum_q;

  assign sum_i = 35'(product_ir) - 35'(product_qi) + 35'sd8192;
  assign sum_q = 35'(product_ii) + 35'(product_qr) + 35'sd8192;

  always_ff @(posedge clk) begin
    out_i <= sum_i[32:14];
    out_q <= sum_q[32:14];
  end

  // ========================================================================
  // Position and frame tag
  // ========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_position <= 4'd0;
      operand_tag      <= 6'd0;
      product_position <= 4'd0;
      product_tag      <= 6'd0;
      out_position     <= 4'd0;
      out_tag          <= 6'd0;
    end else begin
      operand_position <= in_position;
      operand_tag      <= in_tag;
      product_position <= operand_position;
      product_tag      <= operand_tag;
      out_position     <= product_position;
      out_tag          <= product_tag;
    end
  end

  assign tag_registers = {operand_position, operand_tag, product_position, product_tag,
                          out_position, out_tag};

endmodule
