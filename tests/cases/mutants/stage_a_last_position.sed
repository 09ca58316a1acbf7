# ============================================================================
# stage_a_last_position.sed : span-8 stage takes its last tag at position 13
# ============================================================================

s/^      if (in_position == 4'd15) begin$/      if (in_position == ((SPAN == 8) ? 4'd13 : 4'd15)) begin/
