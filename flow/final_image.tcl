# ============================================================================
# final_image.tcl : picture of the routed design
# ============================================================================

set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef $kit_dir/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(RESULTS_DIR)/6_final.def

# Supply straps, fill and taps would hide the cells and the signal wires.
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Instances/Physical/Welltap false} \
  $::env(RESULTS_DIR)/6_final.png
