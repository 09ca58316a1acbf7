# ============================================================================
# handoff_liberty.tcl : timing model of the block at one corner
# ============================================================================

set_thread_count 4

set corner $::env(HANDOFF_CORNER)
set out    $::env(HANDOFF_OUT)

# ----------------------------------------------------------------------------
# Design at this corner alone
# ----------------------------------------------------------------------------
# With several corners loaded, every model would take the slow corner's
# clock-to-output times, which hides hold at the top.
read_liberty $::env(HANDOFF_CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(HANDOFF_DB)
read_spef $out/sabha_bf_$corner.spef

# The functional constraints are read without set_driving_cell, because the
# model would otherwise count the driver's delay into every arc.
read_sdc $out/work/model.sdc

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
write_timing_model -library_name sabha_bf_$corner -cell_name sabha_bf \
  $out/sabha_bf_$corner.lib
puts "handoff: timing model at $corner"
