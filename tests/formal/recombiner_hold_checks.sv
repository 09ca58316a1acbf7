// ============================================================================
// recombiner_hold_checks.sv : recombiner credit and hold register invariants
// ============================================================================

module recombiner_hold_checks #(
  parameter int CREDITS = 2
) (
  input logic       running,
  input logic [1:0] slot,
  input logic [1:0] credits_used,
  input logic       beam_rd_en,
  input logic       read_final,
  input logic [1:0] data_valid,
  input logic [1:0] data_final,
  input logic       sum_valid,
  input logic       hold_valid,
  input logic       beam_tvalid,
  input logic       beam_tready
);

  // Results in flight or waiting
  logic [2:0] results;

  assign results = 3'(slot != 2'd0)
                 + 3'(beam_rd_en && read_final)
                 + 3'(data_valid[0] && data_final[0])
                 + 3'(data_valid[1] && data_final[1])
                 + 3'(sum_valid)
                 + 3'(hold_valid)
                 + 3'(beam_tvalid);

  always_comb begin
    hold_free : assert (!(sum_valid && hold_valid));
    credits_counted : assert (3'(credits_used) == results);
    credits_bounded : assert (credits_used <= 2'(CREDITS));
    hold_behind_output : assert (!hold_valid || beam_tvalid);
    group_running : assert (slot == 2'd0 || running);
  end

  // Cases the proof must reach
  always_comb begin
    reach_credits_spent : cover (running && slot == 2'd0 && credits_used == 2'(CREDITS));
    reach_sum_to_hold : cover (sum_valid && beam_tvalid && !beam_tready);
    reach_hold_to_output : cover (hold_valid && beam_tready);
  end

endmodule

bind recombiner recombiner_hold_checks #(
  .CREDITS (CREDITS)
) u_hold_checks (.*);
