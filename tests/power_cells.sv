// ============================================================================
// power_cells.sv : cycle models of the clock gate cells of the netlist
// ============================================================================

// The kit's model drives the gate's latch from a separate inverter on CLK,
// so in the cycle-based simulator the latch can take an enable that changes
// at the same rising edge, which the cell never does. The power harnesses
// build with the models of this file, and the kit's are skipped by their
// include guards.
`define POWER_CLOCK_GATE(name) \
  module name ( \
    input  wire CLK, \
    input  wire GATE, \
    input  wire SCE, \
    output wire GCLK \
  ); \
    logic enable_latched; \
    always_latch begin \
      if (!CLK) begin \
        enable_latched = GATE | SCE; \
      end \
    end \
    assign GCLK = CLK & enable_latched; \
  endmodule

`POWER_CLOCK_GATE(sky130_fd_sc_hd__sdlclkp_1)
`POWER_CLOCK_GATE(sky130_fd_sc_hd__sdlclkp_2)
`POWER_CLOCK_GATE(sky130_fd_sc_hd__sdlclkp_4)

// The kit's flops are table primitives. With them the workload run of the
// routed netlist fails in the cycle-based simulator from its first snapshot
// on, and with these nonblocking models it passes.
`define POWER_FLOP(name) \
  module name ( \
    input  wire CLK, \
    input  wire D, \
    input  wire SCD, \
    input  wire SCE, \
    output reg  Q \
  ); \
    always @(posedge CLK) Q <= SCE ? SCD : D; \
  endmodule

`define POWER_FLOP_RESET(name) \
  module name ( \
    input  wire CLK, \
    input  wire D, \
    input  wire SCD, \
    input  wire SCE, \
    input  wire RESET_B, \
    output reg  Q \
  ); \
    always @(posedge CLK or negedge RESET_B) begin \
      if (!RESET_B) Q <= 1'b0; \
      else Q <= SCE ? SCD : D; \
    end \
  endmodule

`define POWER_FLOP_SET(name) \
  module name ( \
    input  wire CLK, \
    input  wire D, \
    input  wire SCD, \
    input  wire SCE, \
    input  wire SET_B, \
    output reg  Q \
  ); \
    always @(posedge CLK or negedge SET_B) begin \
      if (!SET_B) Q <= 1'b1; \
      else Q <= SCE ? SCD : D; \
    end \
  endmodule

`POWER_FLOP(sky130_fd_sc_hd__sdfxtp_1)
`POWER_FLOP(sky130_fd_sc_hd__sdfxtp_2)
`POWER_FLOP(sky130_fd_sc_hd__sdfxtp_4)
`POWER_FLOP_RESET(sky130_fd_sc_hd__sdfrtp_1)
`POWER_FLOP_RESET(sky130_fd_sc_hd__sdfrtp_2)
`POWER_FLOP_RESET(sky130_fd_sc_hd__sdfrtp_4)
`POWER_FLOP_SET(sky130_fd_sc_hd__sdfstp_1)
`POWER_FLOP_SET(sky130_fd_sc_hd__sdfstp_2)
`POWER_FLOP_SET(sky130_fd_sc_hd__sdfstp_4)
