# ============================================================================
# 3_place.tcl : placement stage
# ============================================================================

set flow_dir [file dirname [info script]]
set results  $::env(RESULTS_DIR)
set start    [clock milliseconds]

set ::env(INPUT_DB) $results/2_floorplan.odb
source $flow_dir/setup.tcl
source $flow_dir/place.tcl

write_db  $results/3_place.odb
write_def $results/3_place.def
source $flow_dir/report_usage.tcl
