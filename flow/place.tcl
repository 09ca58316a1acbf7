# ============================================================================
# place.tcl : global placement, scan chains, repair and legalization
# ============================================================================

set place_density 0.5

source [file dirname [info script]]/padding.tcl

# ----------------------------------------------------------------------------
# SRAM read capture
# ----------------------------------------------------------------------------
# The capture registers are placed first and held, so that the placer builds
# the rest around them and never buffers the read data.
source [file dirname [info script]]/sram_capture.tcl

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The buffers and sizes of the placer's timing iterations are taken back, and
# repair_design on the final placement meets the same limits with about
# 16,000 um2 less, which leaves room for the spare cells.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
source [file dirname [info script]]/spares.tcl

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source [file dirname [info script]]/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every port that switches gets a buffer of its own, after stitching, so that
# the scan ports get one too. Clock inputs are left to the tree builder.
buffer_ports

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# repair_design also builds the buffer tree of scan_en. Slew keeps a 10%
# margin, because extracted wires raised the slew of nets near the limit by
# up to 7% over their placement estimate. Capacitance keeps none: at the
# 0.75 ns slew limit no cell of the kit drives more than 0.57 of its own
# capacitance limit.
set slew_margin 10
set cap_margin  0
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_connect

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# Spares and the revision ties keep their places from here on.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [string match {*u_revision.g_bit*} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Constraints and supplies
# ----------------------------------------------------------------------------
if {![check_setup -verbose -unconstrained_endpoints -generated_clocks]} {
  error "the constraints leave endpoints untimed"
}
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Timing at ss with estimated wires
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
