# ============================================================================
# done_delay_low.sed : done_delay read as 0 by the job start
# ============================================================================

s/^  assign snapshot_allowed = !snapshot_busy && snap_free && !snap_wr_done && !done_delay;$/  assign snapshot_allowed = !snapshot_busy \&\& snap_free \&\& !snap_wr_done \&\& !1'b0;/
