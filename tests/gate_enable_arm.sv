// ============================================================================
// gate_enable_arm.sv : RTL assertions judged from the first core reset
// ============================================================================

// From a two-state start with the core reset synchronizer released, the
// simulator applies the asynchronous reset only at the first clock edge, and
// an assertion held off by the reset alone would judge the power-up state.
// The assertions are therefore switched on 1 ps after the synchronized core
// reset is first seen low, so the edge at which it falls is not judged.
module gate_enable_arm (
  input logic core_rst_n
);

  initial begin
    $assertoff;
    wait (core_rst_n == 1'b0);
    #1ps;
    $asserton;
  end

endmodule

bind sabha_bf gate_enable_arm u_gate_enable_arm (
  .core_rst_n (core_rst_n)
);
