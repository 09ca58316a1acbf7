# ============================================================================
# finish.tcl : filler cells and supply connections
# ============================================================================

# Decap cells are left out: placed after routing they can break spacing to
# the wires, and static drop does not need them.
set filler_cells {
  sky130_fd_sc_hd__fill_8
  sky130_fd_sc_hd__fill_4
  sky130_fd_sc_hd__fill_2
  sky130_fd_sc_hd__fill_1
}

filler_placement $filler_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
