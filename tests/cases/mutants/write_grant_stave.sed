# ============================================================================
# write_grant_stave.sed : write grant reads the pending bit eight staves apart
# ============================================================================

s/^  assign write_grant      = in_valid && !pending\[in_stave\] && !job_active;$/  assign write_grant      = in_valid \&\& !pending[{in_stave[4], ~in_stave[3], in_stave[2:0]}] \&\& !job_active;/
