# ============================================================================
# 6_final.tcl : final stage and hand-off views
# ============================================================================

set flow_dir [file dirname [info script]]
set results  $::env(RESULTS_DIR)
set start    [clock milliseconds]

set fast_corner 1
set ::clock_tree_built 1
set ::env(INPUT_DB) $results/5_repair.odb
source $flow_dir/setup.tcl
source $flow_dir/finish.tcl

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_db  $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $filler_cells $results/6_final.v

source $flow_dir/report_usage.tcl
