# ============================================================================
# image.tcl : picture of the placed design
# ============================================================================

set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef $kit_dir/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit_dir/lef/sky130_fd_sc_hd.lef
read_lef $::env(SRAM_LEF)
read_def $::env(RESULTS_DIR)/3_place.def

# Rails, straps and taps would hide the cells.
save_image -width 2400 \
  -display_option {Layers/met1 false} \
  -display_option {Layers/met4 false} \
  -display_option {Layers/met5 false} \
  -display_option {Instances/Physical/Welltap false} \
  $::env(RESULTS_DIR)/3_place.png
