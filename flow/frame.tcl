# ============================================================================
# frame.tcl : die, pins and SRAM places for synthesis
# ============================================================================

set flow_dir [file dirname [info script]]

source $flow_dir/setup.tcl
source $flow_dir/floorplan.tcl
source $flow_dir/pins.tcl

# Synthesis reads the die, rows, pins and macros alone, so the standard cells
# are left out of the file.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
write_def $::env(FRAME_DEF)
