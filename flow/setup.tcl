# ============================================================================
# setup.tcl : kit views, design, constraints and wire models
# ============================================================================

set_thread_count 8

set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# From the clock tree on, hold is repaired at the fast corner as well. The
# SRAM has a typical view only, which serves both corners.
if {[info exists fast_corner] && $fast_corner} {
  define_corners slow fast
  read_liberty -corner slow $kit_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
  read_liberty -corner fast $kit_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
  read_liberty -corner slow $::env(SRAM_LIB)
  read_liberty -corner fast $::env(SRAM_LIB)
} else {
  read_liberty $kit_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
  read_liberty $::env(SRAM_LIB)
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $kit_dir/techlef/sky130_fd_sc_hd__nom.tlef
  # The kit's cell LEF gives the antenna diode a gate area, so every diode
  # hides most of a net's antenna ratio from the router's check. The flow
  # platform's copy, which sign-off reads too, gives it diffusion area alone.
  read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
  read_lef $::env(SRAM_LEF)
  read_verilog $::env(NETLIST)
  link_design sabha_bf
}

read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Routing layers and wire models
# ----------------------------------------------------------------------------
# Signals stay on met1 to met4, and met5 carries only power. The layers are
# set once the design has tracks.
set signal_layers met1-met4
set clock_layers  met3-met4
if {[info exists ::env(INPUT_DB)]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Wire values come from the kit's extraction rules that sign-off uses
# (rules.openrcx.sky130A.max.calibre and its min twin), because the technology
# LEF gives about half their capacitance and resistance. Resistance is the rules' value
# at least width, and capacitance the mean per micron, coupling included, of
# the routed block extracted with them.
#                 layer  max R (kohm/um)  max C (pF/um)  min R       min C
set wire_models {
                  met1   1.665e-3         1.68e-4        0.937e-3    1.45e-4
                  met2   1.665e-3         1.91e-4        0.937e-3    1.47e-4
                  met3   0.232e-3         1.62e-4        0.127e-3    1.40e-4
                  met4   0.232e-3         1.74e-4        0.127e-3    1.46e-4
}
foreach {layer max_r max_c min_r min_c} $wire_models {
  if {[info exists fast_corner] && $fast_corner} {
    set_layer_rc -layer $layer -corner slow -resistance $max_r -capacitance $max_c
    set_layer_rc -layer $layer -corner fast -resistance $min_r -capacitance $min_c
  } else {
    set_layer_rc -layer $layer -resistance $max_r -capacitance $max_c
  }
}
set_wire_rc -signal -layer met2
set_wire_rc -clock  -layer met3

# ----------------------------------------------------------------------------
# Cells kept out of repair
# ----------------------------------------------------------------------------
set_dont_use {
  sky130_fd_sc_hd__probe_p_*
  sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
}
