# ============================================================================
# flow.sdc : functional clocks with the test controls free
# ============================================================================

# Placement, the clock tree and repair read this file. Leaving scan_en and
# scan_mode free lets hold repair see the shift paths too.
set core_period       12.5
set reg_period        40.0
set scan_mode_state   free
set scan_enable_state free
set crossing_bound    12.5

source constraints/sabha_bf.sdc
