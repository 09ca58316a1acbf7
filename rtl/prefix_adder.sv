// ============================================================================
// prefix_adder.sv : Kogge-Stone parallel-prefix adder
// ============================================================================

module prefix_adder #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  // ==========================================================================
  // Bit generate and propagate
  // ==========================================================================

  logic [WIDTH-1:0] bit_generate;
  logic [WIDTH-1:0] bit_propagate;

  assign bit_generate  = a & b;
  assign bit_propagate = a ^ b;

  // ==========================================================================
  // Prefix network
  // ==========================================================================

  // The carry in joins the generate of bit 0, so every group term of level
  // LEVELS is the carry out of its bit.
  logic [WIDTH-1:0] group_generate  [LEVELS+1];
  logic [WIDTH-1:0] group_propagate [LEVELS+1];

  assign group_generate[0][0]  = bit_generate[0] | (bit_propagate[0] & carry_in);
  assign group_propagate[0][0] = bit_propagate[0];

  if (WIDTH > 1) begin : g_upper
    assign group_generate[0][WIDTH-1:1]  = bit_generate[WIDTH-1:1];
    assign group_propagate[0][WIDTH-1:1] = bit_propagate[WIDTH-1:1];
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int DISTANCE = 1 << level;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= DISTANCE) begin : g_combine
        assign group_generate[level+1][i]  = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][i-DISTANCE]);
        assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][i-DISTANCE];
      end else begin : g_pass
        assign group_generate[level+1][i]  = group_generate[level][i];
        assign group_propagate[level+1][i] = group_propagate[level][i];
      end
    end
  end

  // ==========================================================================
  // Sum
  // ==========================================================================

  logic [WIDTH-1:0] carry;

  if (WIDTH > 1) begin : g_carry
    assign carry = {group_generate[LEVELS][WIDTH-2:0], carry_in};
  end else begin : g_carry_single
    assign carry = carry_in;
  end

  assign sum = bit_propagate ^ carry;

endmodule
