# ============================================================================
# func100.sdc : functional mode of sabha_bf at 100 MHz
# ============================================================================

set core_period       10.0
set reg_period        40.0
set scan_mode_state   0
set scan_enable_state 0
set crossing_bound    10.0

source constraints/sabha_bf.sdc
