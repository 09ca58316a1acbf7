# ============================================================================
# 4_cts.tcl : clock tree stage
# ============================================================================

set flow_dir [file dirname [info script]]
set results  $::env(RESULTS_DIR)
set start    [clock milliseconds]

set fast_corner 1
set ::env(INPUT_DB) $results/3_place.odb
source $flow_dir/setup.tcl
source $flow_dir/cts.tcl

write_db $results/4_cts.odb
source $flow_dir/report_timing.tcl
source $flow_dir/report_usage.tcl
