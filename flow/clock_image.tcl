# ============================================================================
# clock_image.tcl : picture of the routed clock trees
# ============================================================================

set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef $kit_dir/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(RESULTS_DIR)/6_final.def

# Only the clock nets and the cells that are neither logic nor registers,
# which leaves the trees' buffers and gates, are drawn.
save_image -width 2400 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/StdCells/Combinational} false} \
  -display_option {{Instances/StdCells/Sequential} false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Instances/Physical/Welltap false} \
  $::env(RESULTS_DIR)/6_clock.png
