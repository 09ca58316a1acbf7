# ============================================================================
# focus_subband_clear.sed : subband clear decoded in IDLE, not PREPARE
# ============================================================================

/^        PREPARE: begin$/,/^        end$/{
  /^          subband          <= '0;$/d
}
/^        IDLE: begin$/a\
          subband <= '0;
