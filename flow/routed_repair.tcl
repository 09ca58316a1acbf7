# ============================================================================
# routed_repair.tcl : repair and reroute of the changed cells
# ============================================================================

set block [ord::get_db_block]

# On extracted wires the flow's hold figure is within 3 ps of sign-off's, so
# the hold margin only covers the wires that the ECO reroutes and the flat
# timing of the chip. The setup margin keeps room near the sequencer.
set slew_margin  20
set cap_margin   20
set setup_margin 0.2
set hold_margin  0.05

source [file dirname [info script]]/padding.tcl

# ----------------------------------------------------------------------------
# Extracted wires of the routed design
# ----------------------------------------------------------------------------
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_route_$corner.spef
}
puts "repair: timing on extracted wires before repair"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Nets that the repairs add are estimated from the placement, the others keep
# their extracted values.
set standing [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# ECO drivers
# ----------------------------------------------------------------------------
# The ECO adds loads to the focus sequencer's registers, and the stage can
# only add spare buffers there. With the weakest flops the patched nets came
# within 8 ps of the slew limit on release 2.0's base and over it on every
# other placement tried, so the sequencer's flops get twice the drive.
set eco_drivers {}
foreach inst [$block getInsts] {
  if {[string match u_focus_sequencer.* [$inst getName]]} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(sky130_fd_sc_hd__sdf[rsx]tp)_1$} $master -> kind]} {
      replace_cell [$inst getName] ${kind}_2
      lappend eco_drivers $inst
    }
  }
}
puts "repair: [llength $eco_drivers] sequencer flops with twice the drive"

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# ----------------------------------------------------------------------------
# Sizing down
# ----------------------------------------------------------------------------
# Cells on paths with more than 1 ns of setup slack are made smaller, to take
# back area and power that the repairs after the clock tree spent. The bound
# is the ECO provision's slack, so the provision and every path below it keep
# what repair gave them. Spares, revision ties and the sequencer's flops keep
# their kinds for the ECO. Inverters are not sized into bufinv cells, so
# that the scan paths keep the cells that timing repair chose for them.
set sizing_margin 1.0
set_dont_use sky130_fd_sc_hd__bufinv_*
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {([string match spare_* $name] || [string match {*u_revision.g_bit*} $name] || $inst in $eco_drivers)
      && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_timing -recover_power 100 -setup_margin $sizing_margin
repair_timing -hold -hold_margin $hold_margin

# The ECO stage rewires these cells, so the marks go again.
foreach inst $held {
  $inst setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Legalization of the changed cells
# ----------------------------------------------------------------------------
# Every cell that kept its size and place is locked, so that only new,
# resized and moved cells are legalized.
set changed {}
set locked  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $standing $name] \
      && [dict get $standing $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
puts "repair: [llength $changed] cells new, resized or moved"

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------
# The wires of every net at a changed cell are removed and routed again.
set changed_nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    dict set changed_nets $net 1
  }
}
foreach net [dict keys $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "repair: [dict size $changed_nets] nets to route again"
global_route -end_incremental

proc route_details {} {
  global results
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $results/5_repair_drc.rpt \
    -droute_stop_file $results/5_repair.stop \
    -verbose 1
}
route_details

# Long rerouted nets can break antenna rules again, which one more round of
# diodes and detailed routing mends.
set antenna_violations [check_antennas]
if {$antenna_violations > 0} {
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  check_placement -verbose
  global_connect
  route_details
  set antenna_violations [check_antennas -report_file $results/5_repair_antenna.rpt]
}
puts "repair: antenna violations after detailed route: $antenna_violations"

# ----------------------------------------------------------------------------
# Router violations
# ----------------------------------------------------------------------------
set drc_file [open $results/5_repair_drc.rpt r]
set router_violations [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
puts "repair: router violations: $router_violations"
