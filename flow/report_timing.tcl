# ============================================================================
# report_timing.tcl : slack by corner, clock skew and SRAM paths
# ============================================================================

# ----------------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------------
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
foreach corner {slow fast} {
  puts "timing: setup slack by group at $corner"
  report_checks -path_delay max -corner $corner -format slack_only -digits 3
  puts "timing: hold slack by group at $corner"
  report_checks -path_delay min -corner $corner -format slack_only -digits 3
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Both reports would otherwise mix the corners' latencies.
foreach corner {slow fast} {
  puts "timing: clock skew and latency at $corner"
  report_clock_skew -corner $corner -digits 3
  report_clock_latency -corner $corner -digits 3
}

# Worst slew at the register clock pins, over both corners
set clock_pin_slew 0.0
set clock_pin_name ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $clock_pin_slew} {
    set clock_pin_slew $slew
    set clock_pin_name [get_full_name $pin]
  }
}
puts [format "timing: worst clock pin slew %.3f ns at %s" $clock_pin_slew $clock_pin_name]

# ----------------------------------------------------------------------------
# SRAM paths
# ----------------------------------------------------------------------------
# Read data leaves each macro after the falling edge and is captured at the
# next rising edge, and the macro's inputs are set up for its rising edge.
set srams [get_cells *u_macro]
puts "timing: SRAM read data to the capture registers at slow"
report_checks -from $srams -path_group clk_core -corner slow -format full_clock_expanded -digits 3
puts "timing: SRAM inputs, setup at slow"
report_checks -from [all_registers -clock_pins] -to $srams -corner slow -format full_clock_expanded -digits 3
puts "timing: SRAM inputs, hold at fast"
report_checks -from [all_registers -clock_pins] -to $srams -corner fast -path_delay min -format full_clock_expanded -digits 3

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
