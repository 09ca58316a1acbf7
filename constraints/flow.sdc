# ============================================================================
# flow.sdc : 100 MHz clocks with the test controls free
# ============================================================================

# Placement, the clock tree and repair read this file. The layout is built
# for the 100 MHz grade, which the 80 MHz mode then meets as well. Leaving
# scan_en and scan_mode free lets hold repair see the shift paths too, and
# lets repair buffer the scan_mode net.
set core_period       10.0
set reg_period        40.0
set scan_mode_state   free
set scan_enable_state free
set crossing_bound    10.0

source constraints/sabha_bf.sdc

# Scan mode changes only on entering and leaving test, and every sign-off
# mode holds it by case analysis. Held at 0 here, its net went unbuffered
# and reached 1.2 ns of slew at sign-off (run l9). Timed at 10 ns, its paths
# through the reset bypass to every reset pin took the repair's effort
# (-2.5 ns in run l6). They are bounded by one shift period, the time that
# the tester gives a static control.
set_max_delay 50.0 -from [get_ports scan_mode]
