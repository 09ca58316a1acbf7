# ============================================================================
# flow.sdc : 100 MHz clocks with the test controls free
# ============================================================================

# Placement, the clock tree and repair read this file. The layout is built
# for the 100 MHz grade, which the 80 MHz mode then meets as well. Leaving
# scan_en free lets hold repair see the shift paths too.
#
# Scan mode changes only on entering and leaving test, and every sign-off
# mode holds it. Left free here, it was timed as a 100 MHz input through the
# reset bypass to every flop's reset pin, a path that no mode has, and that
# path took the repair's effort (-2.5 ns in a trial). It is held at 0.
set core_period       10.0
set reg_period        40.0
set scan_mode_state   0
set scan_enable_state free
set crossing_bound    10.0

source constraints/sabha_bf.sdc
