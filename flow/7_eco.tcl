# ============================================================================
# 7_eco.tcl : functional ECO stage on the base's routed database
# ============================================================================

set flow_dir [file dirname [info script]]
set results  $::env(RESULTS_DIR)
set start    [clock milliseconds]

set fast_corner 1
set ::clock_tree_built 1
set ::env(INPUT_DB) $::env(BASE_DB)
source $flow_dir/setup.tcl
source $flow_dir/padding.tcl

# The stage runs beside other jobs, so it keeps to four threads.
set_thread_count 4

# ----------------------------------------------------------------------------
# Timing of the base
# ----------------------------------------------------------------------------
# The base's own extracted wires. The repair of the changed nets below sees
# them too, on the nets that the ECO leaves alone.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BASE_SPEF)_$corner.spef
}
puts "eco: timing of the base on its extracted wires"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# ----------------------------------------------------------------------------
# Patch, placement and route
# ----------------------------------------------------------------------------
source $flow_dir/eco.tcl

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The database is kept for inspection, but a route with violations stops.
write_db  $results/7_eco.odb
write_def $results/7_eco.def
write_verilog -remove_cells $filler_cells $results/7_eco.v
if {$router_violations > 0 || $antenna_violations > 0} {
  error "$router_violations router and $antenna_violations antenna violations remain"
}

# Timing on extracted wires
set stage 7_eco
source $flow_dir/extract.tcl
source $flow_dir/report_timing.tcl

# ----------------------------------------------------------------------------
# Spare flops on a new clock
# ----------------------------------------------------------------------------
# A moved flop's clock pin is held to the SDC's slew limit. Sign-off keeps
# the registers on port paths within 300 ps or 2% of the period of their
# mean clock arrival. The moved flop is held to the smaller of the two
# against its clock's port registers, though no port path of its own
# reaches it.
set clock_slew_limit 0.75
set port_pins [get_fanout -from [get_ports -filter "direction == input" reg_*] -endpoints_only]
lappend port_pins {*}[get_fanin -to [get_ports -filter "direction == output" reg_*] -startpoints_only]
# Scan inputs whose path the spare flops changed, at both corners
foreach target $scan_moved {
  if {[string match *dbBTerm* $target]} { continue }
  set pin [get_pins "[$target getName]/SCD"]
  report_checks -to $pin -path_delay max -corner slow -format end -digits 3
  report_checks -to $pin -path_delay min -corner fast -format end -digits 3
}

foreach entry $eco_flops {
  lassign $entry name spare master clock_port
  set clock_pin [get_pins $spare/CLK]
  report_slews $clock_pin
  set slew [get_property $clock_pin slew_max]
  puts [format "eco: timing: flop %s clock pin slew %.3f ns at slow, limit %.2f ns, %s" $spare $slew \
    $clock_slew_limit [expr {$slew <= $clock_slew_limit ? "met" : "missed"}]]

  set arrivals {}
  foreach pin $port_pins {
    set register [get_full_name [get_property $pin instance]]
    set register_clock [get_pins -quiet $register/CLK]
    if {$register_clock eq "" || [lsearch -exact $arrivals $register] >= 0} { continue }
    if {$clock_port ni [lmap clock [get_property $register_clock clocks] { get_full_name $clock }]} { continue }
    lappend arrivals $register [get_property $register_clock arrival_max_rise] \
      [get_property $register_clock arrival_min_rise]
  }
  if {[llength $arrivals] == 0} { error "eco: no register of $clock_port on a port path" }
  set period [get_property [get_clocks $clock_port] period]
  set bound [expr {min(0.3, 0.02 * $period)}]
  foreach {corner property index} {slow arrival_max_rise 1 fast arrival_min_rise 2} {
    set values [lmap {register late early} $arrivals { expr {$index == 1 ? $late : $early} }]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set arrival [get_property $clock_pin $property]
    puts [format "eco: timing: flop %s clock arrival %.3f ns at %s, %+.3f ns from the mean of %d %s port\
      registers (%.3f to %.3f ns), bound %.3f ns, %s" $spare $arrival $corner [expr {$arrival - $mean}] \
      [llength $values] $clock_port [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $bound \
      [expr {abs($arrival - $mean) <= $bound ? "met" : "missed"}]]
  }
}
source $flow_dir/report_usage.tcl
