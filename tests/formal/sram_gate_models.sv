// ============================================================================
// sram_gate_models.sv : clock gate and SRAM port models for proofs
// ============================================================================

// Gate cell as the kit's functional model reads: the enable is latched while
// the clock is low.
module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// Port 0 of the SRAM, reduced to what the bench's model samples at the
// rising edge. A read or write takes place at the falling edge when the
// sampled select is low, with the sampled controls. The array and read data
// are left out, because the proof shows that both copies take the same
// reads and writes at the same edges.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic        csb0_reg;
  logic        web0_reg;
  logic [3:0]  wmask0_reg;
  logic [8:0]  addr0_reg;
  logic [31:0] din0_reg;

  always_ff @(posedge clk0) begin
    csb0_reg   <= csb0;
    web0_reg   <= web0;
    wmask0_reg <= wmask0;
    addr0_reg  <= addr0;
    din0_reg   <= din0;
  end

  assign dout0 = '0;
  assign dout1 = '0;

endmodule
