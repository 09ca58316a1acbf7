# ============================================================================
# handoff_spef.tcl : routed parasitics of the hand-off corners
# ============================================================================

set_thread_count 4

read_db $::env(HANDOFF_DB)

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# Each corner takes the kit's OpenRCX rules of its own process corner: max
# for ss, nom for tt and min for ff, as the flow's own extraction does.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane

foreach {corner rules} $::env(HANDOFF_RC_CORNERS) {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $::env(HANDOFF_OUT)/sabha_bf_$corner.spef
  puts "handoff: $corner parasitics from the $rules rules"
}
