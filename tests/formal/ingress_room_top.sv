// ============================================================================
// ingress_room_top.sv : stave ingress alone, reset before the first edge
// ============================================================================

module ingress_room_top (
  input logic        clk,
  input logic        rst_n,
  input logic        test_enable,
  input logic        stave_tvalid,
  input logic [31:0] stave_tdata,
  input logic [4:0]  stave_tuser,
  input logic        in_ready
);

  stave_ingress dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .stave_tvalid      (stave_tvalid),
    .stave_tready      (),
    .stave_tdata       (stave_tdata),
    .stave_tuser       (stave_tuser),
    .in_valid          (),
    .in_ready          (in_ready),
    .in_stave          (),
    .in_i              (),
    .in_q              (),
    .event_order_error (),
    .event_discard     (),
    .event_input_stall ()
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
