# ============================================================================
# capture.sdc : scan capture mode of sabha_bf at 20 MHz
# ============================================================================

# A capture cycle pulses clk_core or clk_reg, never both, so the crossings
# keep the bound and the hold exception that they have in function.
set core_period       50.0
set reg_period        50.0
set scan_mode_state   1
set scan_enable_state free
set crossing_bound    12.5

source constraints/sabha_bf.sdc
