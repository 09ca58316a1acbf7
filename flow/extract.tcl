# ============================================================================
# extract.tcl : routed parasitics for both corners
# ============================================================================

# The slow corner takes the kit's max rules and the fast one its min rules,
# as sign-off does. Extraction drops the router's patches, so the database
# must be written before this runs.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane

foreach {corner rules} {slow max fast min} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $results/${stage}_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $results/${stage}_$corner.spef
}
