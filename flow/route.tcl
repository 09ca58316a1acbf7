# ============================================================================
# route.tcl : global route, antenna repair and detailed route
# ============================================================================

source [file dirname [info script]]/padding.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The lower layers lose more capacity because pin access and the rails crowd
# them. The cuts are set here, after placement, so that the placer never
# inflates cells for them. Cuts of 0.6 and 0.45 on met1 and met2 left 1,228
# tracks over the reduced capacity in the lane region.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# The router stops with an error only where a gcell edge runs out of tracks.
# It ends its rip-up rounds once every edge over the reduced capacity still
# has free tracks, so a few such edges remain at any cut. They are counted
# from the report and printed, and the detailed route below must clear them.
set congestion_report $results/5_route_congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -verbose

set overflow_edges  0
set overflow_tracks 0
if {[file exists $congestion_report]} {
  set report [open $congestion_report r]
  foreach line [split [read $report] \n] {
    if {[regexp {congestion:(\d+)} $line -> tracks]} {
      incr overflow_edges
      incr overflow_tracks $tracks
    }
  }
  close $report
}
puts "route: $overflow_tracks tracks on $overflow_edges gcell edges over the reduced capacity"

estimate_parasitics -global_routing
puts "route: timing with global-route parasitics"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The SRAM inputs carry the gate areas of the run-time LEF. The margin keeps
# every net well under the ratio, since the GDS can differ a little from the
# router's view.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement -verbose
puts "route: antenna violations after repair on global routes: [check_antennas]"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Creating the stop file ends a route that does not converge.
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
  -output_drc $results/5_route_drc.rpt \
  -droute_stop_file $results/5_route.stop \
  -verbose 1

set antenna_violations [check_antennas -report_file $results/5_route_antenna.rpt]
puts "route: antenna violations after detailed route: $antenna_violations"

# ----------------------------------------------------------------------------
# Router violations
# ----------------------------------------------------------------------------
set drc_file [open $results/5_route_drc.rpt r]
set router_violations [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
puts "route: router violations: $router_violations"
