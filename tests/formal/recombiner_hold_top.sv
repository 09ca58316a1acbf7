// ============================================================================
// recombiner_hold_top.sv : recombiner alone, reset before the first edge
// ============================================================================

module recombiner_hold_top (
  input logic        clk,
  input logic        rst_n,
  input logic        test_enable,
  input logic [63:0] cfg_fan_map,
  input logic        beam_ready,
  input logic [31:0] beam_rd_data,
  input logic        beam_tready
);

  recombiner dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .cfg_fan_map  (cfg_fan_map),
    .beam_ready   (beam_ready),
    .beam_rd_en   (),
    .beam_rd_addr (),
    .beam_rd_data (beam_rd_data),
    .beam_release (),
    .beam_tvalid  (),
    .beam_tready  (beam_tready),
    .beam_tdata   (),
    .beam_tuser   (),
    .beam_tlast   ()
  );

  // Reset until the first rising edge
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

endmodule
