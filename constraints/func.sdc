# ============================================================================
# func.sdc : functional mode of sabha_bf at 80 MHz
# ============================================================================

set core_period       12.5
set reg_period        40.0
set scan_mode_state   0
set scan_enable_state 0
set crossing_bound    12.5

source constraints/sabha_bf.sdc
