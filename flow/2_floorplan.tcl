# ============================================================================
# 2_floorplan.tcl : floorplan stage
# ============================================================================

set flow_dir [file dirname [info script]]
set results  $::env(RESULTS_DIR)
set start    [clock milliseconds]

source $flow_dir/setup.tcl
source $flow_dir/floorplan.tcl
source $flow_dir/taps.tcl
source $flow_dir/pins.tcl
source $flow_dir/pdn.tcl
source $flow_dir/scan_swap.tcl
global_connect

# Power sources for sign-off
source $flow_dir/power_sources.tcl

write_db $results/2_floorplan.odb
source $flow_dir/report_usage.tcl
