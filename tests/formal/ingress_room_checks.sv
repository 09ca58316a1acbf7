// ============================================================================
// ingress_room_checks.sv : stave ingress FIFO room and input register
// ============================================================================

module ingress_room_checks (
  input logic       stave_tready,
  input logic [1:0] state,
  input logic       pin_valid,
  input logic       pin_match,
  input logic       pin_consume,
  input logic       fifo_full,
  input logic       push,
  input logic [5:0] count
);

  // Invariants
  always_comb begin
    count_bounded : assert (count <= 6'd32);
    push_has_room : assert (!(push && fifo_full));
    pin_word_kept : assert (!(stave_tready && pin_valid && !pin_consume));
    match_pushed : assert (!(pin_consume && pin_match) || push);
  end

  // Cases the proof must reach
  always_comb begin
    reach_full : cover (fifo_full);
    reach_wait_for_room : cover (state == 2'd0 && pin_valid && pin_match && fifo_full);
  end

endmodule

bind stave_ingress ingress_room_checks u_room_checks (
  .state (2'(state)),
  .*
);
