// ============================================================================
// sram_512x32.sv : single-port wrapper around the 512x32 SRAM macro
// ============================================================================

module sram_512x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        cs,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        chip_select_n;
  logic        write_enable_n;

  // Port 0 control
  assign chip_select_n  = ~(cs & ~test_mode);
  assign write_enable_n = ~we;

  // Port 1 is tied off. Its clock, select and low address pins are on the
  // macro's outer edge and must still be connected in the layout.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (chip_select_n),
    .web0   (write_enable_n),
    .wmask0 (4'hF),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (rdata),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

endmodule
