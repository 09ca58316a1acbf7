# ============================================================================
# 5_repair.tcl : repair stage on extracted wires
# ============================================================================

set flow_dir [file dirname [info script]]
set results  $::env(RESULTS_DIR)
set start    [clock milliseconds]

set fast_corner 1
set ::clock_tree_built 1
set ::env(INPUT_DB) $results/5_route.odb
source $flow_dir/setup.tcl
source $flow_dir/routed_repair.tcl

# The database is kept for inspection, but a route with violations stops.
write_db $results/5_repair.odb
if {$router_violations > 0 || $antenna_violations > 0} {
  error "$router_violations router and $antenna_violations antenna violations remain"
}

# Timing on extracted wires
set stage 5_repair
source $flow_dir/extract.tcl
source $flow_dir/report_timing.tcl
source $flow_dir/report_usage.tcl
