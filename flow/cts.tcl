# ============================================================================
# cts.tcl : clock trees, timing repair and legalization
# ============================================================================

set clock_skew_limit 0.2
set hold_margin      0.15
set clock_buffers    {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# conb_1 beside some cells breaks the kit's npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The SRAM clock pins stay on the clk_core tree as ordinary sinks, so that
# each macro is balanced against the capture registers at its dout0 pins.
# Without a skew limit the tree builder would spend skew on timing.
clock_tree_synthesis -max_skew $clock_skew_limit \
  -buf_list $clock_buffers \
  -root_buf sky130_fd_sc_hd__clkbuf_16

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
# The port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup binds at the slow corner and hold at the fast one. The hold margin
# covers what routing and extraction take from the shortest paths.
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
