# ============================================================================
# 5_route.tcl : routing stage
# ============================================================================

set flow_dir [file dirname [info script]]
set results  $::env(RESULTS_DIR)
set start    [clock milliseconds]

set fast_corner 1
set ::clock_tree_built 1
set ::env(INPUT_DB) $results/4_cts.odb
source $flow_dir/setup.tcl
source $flow_dir/route.tcl

# The database is kept for inspection, but a route with violations stops.
write_db $results/5_route.odb
if {$router_violations > 0 || $antenna_violations > 0} {
  error "$router_violations router and $antenna_violations antenna violations remain"
}

# Timing on extracted wires
set stage 5_route
source $flow_dir/extract.tcl
source $flow_dir/report_timing.tcl
source $flow_dir/report_usage.tcl
