# ============================================================================
# cts.tcl : clock trees, timing repair and legalization
# ============================================================================

set clock_skew_limit 0.2
set hold_margin      0.15
set clock_buffers    {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

source [file dirname [info script]]/padding.tcl

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Sign-off holds register clock pins to 150 ps at the typical corner. Routed
# clock pins here are 1.65 times slower at the slow corner, so the trees and
# the clock-net repair aim at 200 ps there (about 120 ps at typical).
set clock_slew_target 0.2
set_max_transition -clock_path $clock_slew_target [all_clocks]

# clk_core gets the trunk and leaves of its own.
source [file dirname [info script]]/clock_trunk.tcl

# The tree builder builds clk_reg's tree alone. Without a skew limit it
# would spend skew on timing.
set leaf_cluster_size     16
set leaf_cluster_diameter 60
clock_tree_synthesis -clk_nets clk_reg -max_skew $clock_skew_limit \
  -buf_list $clock_buffers \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -sink_clustering_size $leaf_cluster_size \
  -sink_clustering_max_diameter $leaf_cluster_diameter
repair_clock_nets

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
# The port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical and timing repair
# ----------------------------------------------------------------------------
# Setup binds at the slow corner and hold at the fast one. The setup margin
# is kept for the functional ECO near the sequencer, and the hold margin
# covers what routing and extraction take from the shortest paths.
set slew_margin  20
set cap_margin   20
set setup_margin 0.2
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# The repair's cells crowd the routes, most of all in the west channel, so
# clk_core is balanced again on a trial route of the repaired placement, and
# hold is repaired once more against the moved arrivals.
balance_clock_tree 1
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
