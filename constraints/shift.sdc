# ============================================================================
# shift.sdc : scan shift mode of sabha_bf at 20 MHz
# ============================================================================

set core_period       50.0
set reg_period        50.0
set scan_mode_state   1
set scan_enable_state 1
set crossing_bound    12.5

source constraints/sabha_bf.sdc
