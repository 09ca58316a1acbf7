# ============================================================================
# taps.tcl : well taps and macro halos
# ============================================================================

# The rows are cut around every macro with the halo, which also keeps cells
# off the macro edges. A distance of 14 um gives a tap every 28 um in each row,
# staggered between rows, so every cell is within 14 um of a tap.
tapcell -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -distance 14 \
  -halo_width_x $halo \
  -halo_width_y $halo \
  -tap_prefix TAP_
