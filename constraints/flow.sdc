# ============================================================================
# flow.sdc : 100 MHz clocks with the test controls free
# ============================================================================

# Placement, the clock tree and repair read this file. The layout is built
# for the 100 MHz grade, which the 80 MHz mode then meets as well. Leaving
# scan_en and scan_mode free lets hold repair see the shift paths too.
set core_period       10.0
set reg_period        40.0
set scan_mode_state   free
set scan_enable_state free
set crossing_bound    10.0

source constraints/sabha_bf.sdc
