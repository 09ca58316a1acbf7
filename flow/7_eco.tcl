# ============================================================================
# 7_eco.tcl : functional ECO stage on the base's routed database
# ============================================================================

set flow_dir [file dirname [info script]]
set results  $::env(RESULTS_DIR)
set start    [clock milliseconds]

set fast_corner 1
set ::clock_tree_built 1
set ::env(INPUT_DB) $::env(BASE_DB)
source $flow_dir/setup.tcl
source $flow_dir/padding.tcl

# ----------------------------------------------------------------------------
# Timing of the base
# ----------------------------------------------------------------------------
# The base's own extracted wires. The repair of the changed nets below sees
# them too, on the nets that the ECO leaves alone.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BASE_SPEF)_$corner.spef
}
puts "eco: timing of the base on its extracted wires"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# ----------------------------------------------------------------------------
# Patch, placement and route
# ----------------------------------------------------------------------------
source $flow_dir/eco.tcl

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The database is kept for inspection, but a route with violations stops.
write_db  $results/7_eco.odb
write_def $results/7_eco.def
write_verilog -remove_cells $filler_cells $results/7_eco.v
if {$router_violations > 0 || $antenna_violations > 0} {
  error "$router_violations router and $antenna_violations antenna violations remain"
}

# Timing on extracted wires
set stage 7_eco
source $flow_dir/extract.tcl
source $flow_dir/report_timing.tcl
source $flow_dir/report_usage.tcl
