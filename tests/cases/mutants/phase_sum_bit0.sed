# ============================================================================
# phase_sum_bit0.sed : bit 0 of the phase difference inverted
# ============================================================================

s/^  assign phase_sum = gk_times_961 - (product << 7) + (product << 2);$/  assign phase_sum = ((gk_times_961 - (product << 7)) ^ 27'd1) + (product << 2);/
