// ============================================================================
// channelizer_fft.sv : streaming 16-point radix-2^2 FFT
// ============================================================================

module channelizer_fft (
  input  logic               clk,
  input  logic               rst_n,

  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic [3:0]         in_position,
  input  logic [5:0]         in_tag,

  output logic signed [20:0] out_i,
  output logic signed [20:0] out_q,
  output logic [3:0]         out_position,
  output logic [5:0]         out_tag,
  output logic [93:0]        tag_registers
);

  // Registers with a reset in each stage, for the datapath gate in reset
  logic [15:0] a_tag_registers;
  logic [15:0] b_tag_registers;
  logic [29:0] c_tag_registers;
  logic [15:0] d_tag_registers;
  logic [15:0] e_tag_registers;

  assign tag_registers = {a_tag_registers, b_tag_registers, c_tag_registers, d_tag_registers, e_tag_registers};

  // ========================================================================
  // First half: spans 8 and 4
  // ========================================================================

  logic signed [16:0] a_i;
  logic signed [16:0] a_q;
  logic [3:0]         a_position;
  logic [5:0]         a_tag;

  channelizer_butterfly #(
    .SPAN   (8),
    .WIDTH  (16),
    .ROTATE (1'b0)
  ) u_stage_a (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_i         (in_i),
    .in_q         (in_q),
    .in_position  (in_position),
    .in_tag       (in_tag),
    .out_i        (a_i),
    .out_q        (a_q),
    .out_position (a_position),
    .out_tag      (a_tag),
    .tag_registers (a_tag_registers)
  );

  logic signed [17:0] b_i;
  logic signed [17:0] b_q;
  logic [3:0]         b_position;
  logic [5:0]         b_tag;

  channelizer_butterfly #(
    .SPAN   (4),
    .WIDTH  (17),
    .ROTATE (1'b1)
  ) u_stage_b (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_i         (a_i),
    .in_q         (a_q),
    .in_position  (a_position),
    .in_tag       (a_tag),
    .out_i        (b_i),
    .out_q        (b_q),
    .out_position (b_position),
    .out_tag      (b_tag),
    .tag_registers (b_tag_registers)
  );

  // ========================================================================
  // Twiddle
  // ========================================================================

  logic signed [18:0] c_i;
  logic signed [18:0] c_q;
  logic [3:0]         c_position;
  logic [5:0]         c_tag;

  channelizer_twiddle u_twiddle (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_i         (b_i),
    .in_q         (b_q),
    .in_position  (b_position),
    .in_tag       (b_tag),
    .out_i        (c_i),
    .out_q        (c_q),
    .out_position (c_position),
    .out_tag      (c_tag),
    .tag_registers (c_tag_registers)
  );

  // ========================================================================
  // Second half: spans 2 and 1
  // ========================================================================

  logic signed [19:0] d_i;
  logic signed [19:0] d_q;
  logic [3:0]         d_position;
  logic [5:0]         d_tag;

  channelizer_butterfly #(
    .SPAN   (2),
    .WIDTH  (19),
    .ROTATE (1'b0)
  ) u_stage_c (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_i         (c_i),
    .in_q         (c_q),
    .in_position  (c_position),
    .in_tag       (c_tag),
    .out_i        (d_i),
    .out_q        (d_q),
    .out_position (d_position),
    .out_tag      (d_tag),
    .tag_registers (d_tag_registers)
  );

  channelizer_butterfly #(
    .SPAN   (1),
    .WIDTH  (20),
    .ROTATE (1'b1)
  ) u_stage_d (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_i         (d_i),
    .in_q         (d_q),
    .in_position  (d_position),
    .in_tag       (d_tag),
    .out_i        (out_i),
    .out_q        (out_q),
    .out_position (out_position),
    .out_tag      (out_tag),
    .tag_registers (e_tag_registers)
  );

endmodule
