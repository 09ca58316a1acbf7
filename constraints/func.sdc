# ============================================================================
# func.sdc : functional mode of sabha_bf
# ============================================================================

set core_period       12.5
set reg_period        40.0
set scan_mode_state   0
set scan_enable_state 0

source constraints/sabha_bf.sdc
