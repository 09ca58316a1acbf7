// ============================================================================
// channelizer_butterfly.sv : delay feedback butterfly of the streaming FFT
// ============================================================================

module channelizer_butterfly #(
  parameter int SPAN   = 8,
  parameter int WIDTH  = 16,
  parameter bit ROTATE = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic signed [WIDTH-1:0] in_i,
  input  logic signed [WIDTH-1:0] in_q,
  input  logic [3:0]              in_position,
  input  logic [5:0]              in_tag,

  output logic signed [WIDTH:0]   out_i,
  output logic signed [WIDTH:0]   out_q,
  output logic [3:0]              out_position,
  output logic [5:0]              out_tag,
  output logic [15:0]             tag_registers
);

  localparam int LEVEL = $clog2(SPAN);

  // ========================================================================
  // Input rotation
  // ========================================================================

  // With ROTATE set, the input is multiplied by -j in the last quarter of
  // every group of 4 * SPAN samples.
  logic                  second_half;
  logic                  rotate;
  logic signed [WIDTH:0] input_i;
  logic signed [WIDTH:0] input_q;

  assign second_half = in_position[LEVEL];

  if (ROTATE) begin : g_rotate
    assign rotate = in_position[LEVEL + 1] && in_position[LEVEL];
  end else begin : g_plain
    assign rotate = 1'b0;
  end

  assign input_i = rotate ? (WIDTH + 1)'(in_q) : (WIDTH + 1)'(in_i);
  assign input_q = rotate ? -(WIDTH + 1)'(in_i) : (WIDTH + 1)'(in_q);

  // ========================================================================
  // Delay line and butterfly
  // ========================================================================

  logic signed [WIDTH:0] delay_i [SPAN];
  logic signed [WIDTH:0] delay_q [SPAN];
  logic signed [WIDTH:0] head_i;
  logic signed [WIDTH:0] head_q;
  logic signed [WIDTH:0] store_i;
  logic signed [WIDTH:0] store_q;

  assign head_i  = delay_i[SPAN-1];
  assign head_q  = delay_q[SPAN-1];
  assign store_i = second_half ? head_i - input_i : input_i;
  assign store_q = second_half ? head_q - input_q : input_q;

  always_ff @(posedge clk) begin
    delay_i[0] <= store_i;
    delay_q[0] <= store_q;
    for (int k = 1; k < SPAN; k++) begin
      delay_i[k] <= delay_i[k-1];
      delay_q[k] <= delay_q[k-1];
    end
    out_i <= second_half ? head_i + input_i : head_i;
    out_q <= second_half ? head_q + input_q : head_q;
  end

  // ========================================================================
  // Position and frame tag
  // ========================================================================

  // An output made while the input position is below SPAN belongs to the
  // previous frame.
  logic [5:0] last_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_position <= 4'd0;
      out_tag      <= 6'd0;
      last_tag     <= 6'd0;
    end else begin
      out_position <= in_position - 4'(SPAN);
      out_tag      <= (in_position < 4'(SPAN)) ? last_tag : in_tag;
      if (in_position == 4'd15) begin
        last_tag <= in_tag;
      end
    end
  end

  assign tag_registers = {out_position, out_tag, last_tag};

endmodule
