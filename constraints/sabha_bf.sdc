# ============================================================================
# sabha_bf.sdc : clocks, port budgets and crossings of every mode
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

# The periods and the test controls' states are set by the mode file that
# reads this one.
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg  -period $reg_period  [get_ports clk_reg]

# The file is read again once the clock tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its own delays get twice the derate.
set sram_cell [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram_cell
set_timing_derate -late  1.10 -cell_delay $sram_cell

# ============================================================================
# Test controls
# ============================================================================

# The mode file sets scan_mode_state and scan_enable_state to 0, 1 or free.
# Scan mode changes only on entering and leaving test, never within a shift
# or capture cycle, so every sign-off mode holds it: 0 in function, 1 in
# shift and capture. At 1 it bypasses the reset synchronizers and deselects
# the SRAMs.
if {$scan_mode_state ne "free"} {
  set_case_analysis $scan_mode_state [get_ports scan_mode]
}

# Scan enable is held at 0 in function and at 1 in shift. Capture leaves it
# free, so that one mode times the capture cycle, the shift cycle and the
# enable's own tree to every scan flop and clock gate.
if {$scan_enable_state ne "free"} {
  set_case_analysis $scan_enable_state [get_ports scan_en]
}

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs]
set_load 0.010 [all_outputs]

# ============================================================================
# Slew limit
# ============================================================================

# The SRAM view limits address and mask slew to 0.04 ns, which no cell of the
# library meets, and its setup and hold tables are flat in slew. Those pins
# are held to this limit instead, which binds every other net as well.
set_max_transition 0.75 [current_design]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set reg_edge  [at_mean_arrival clk_reg]

# Stave stream, west edge
set stave_inputs [get_ports {stave_tvalid stave_tdata[*] stave_tuser[*]}]
set_input_delay  {*}$core_edge -max 4.5 $stave_inputs
set_input_delay  {*}$core_edge -min 0.0 $stave_inputs
set_output_delay {*}$core_edge -max 4.5 [get_ports stave_tready]
set_output_delay {*}$core_edge -min 0.0 [get_ports stave_tready]

# Beam stream, south edge
set beam_outputs [get_ports {beam_tvalid beam_tdata[*] beam_tuser[*] beam_tlast}]
set_input_delay  {*}$core_edge -max 5.5 [get_ports beam_tready]
set_input_delay  {*}$core_edge -min 0.0 [get_ports beam_tready]
set_output_delay {*}$core_edge -max 5.5 $beam_outputs
set_output_delay {*}$core_edge -min 0.0 $beam_outputs

# Register port, north edge
set reg_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg_edge -max 20.0 $reg_inputs
set_input_delay  {*}$reg_edge -min 0.0  $reg_inputs
set_output_delay {*}$reg_edge -max 20.0 $reg_outputs
set_output_delay {*}$reg_edge -min 0.0  $reg_outputs

# Scan ports, chains 0 to 7 on clk_core and chain 8 on clk_reg
set scan_budget [expr {0.2 * $core_period}]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_edge -max $scan_budget $core_scan_in
set_input_delay  {*}$core_edge -min 0.0          $core_scan_in
set_output_delay {*}$core_edge -max $scan_budget $core_scan_out
set_output_delay {*}$core_edge -min 0.0          $core_scan_out
set_input_delay  {*}$reg_edge  -max $scan_budget [get_ports {scan_in[8]}]
set_input_delay  {*}$reg_edge  -min 0.0          [get_ports {scan_in[8]}]
set_output_delay {*}$reg_edge  -max $scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$reg_edge  -min 0.0          [get_ports {scan_out[8]}]

# Test controls that the mode leaves free reach both domains.
set test_inputs {}
if {$scan_enable_state eq "free"} {
  lappend test_inputs scan_en
}
if {$scan_mode_state eq "free"} {
  lappend test_inputs scan_mode
}
if {[llength $test_inputs] > 0} {
  set test_ports [get_ports $test_inputs]
  set_input_delay {*}$core_edge -max $scan_budget $test_ports
  set_input_delay {*}$core_edge -min 0.0          $test_ports
  set_input_delay {*}$reg_edge  -max $scan_budget $test_ports -add_delay
  set_input_delay {*}$reg_edge  -min 0.0          $test_ports -add_delay

  # A test control reaches each domain's flops from its delay on that
  # domain's clock. The pairs across (the delay on one clock to the flops of
  # the other) count the same tester edge a second time, so they are bound
  # by one period of the mode, the time that the tester gives the control,
  # in place of the crossing bound.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -through $test_ports -to [get_clocks clk_reg]
  # Same bound and reason, from the register clock's delay to the core's flops
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -through $test_ports -to [get_clocks clk_core]
}

# ============================================================================
# Crossings and asynchronous inputs
# ============================================================================

# The held request fields are stable two clk_core cycles before the register
# file reads them, and the read data two clk_reg cycles before reg_rdata
# loads it. One clk_core period of the functional grade bounds both
# directions with a full core cycle of margin: 12.5 ns at 80 MHz and 10 ns at
# 100 MHz. The mode file sets crossing_bound. Hold is not checked across the
# crossing. A capture cycle pulses one of the two clocks, never both, so a
# crossing's launching flops hold still while its capturing flops are
# clocked, and the test modes keep the 80 MHz bound and the hold exception.

# Request level and held fields, clk_reg to clk_core
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# No hold check from clk_reg to clk_core: the two clocks are asynchronous.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# Acknowledge level and read data, clk_core to clk_reg
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# No hold check from clk_core to clk_reg: the two clocks are asynchronous.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Each reset is asserted asynchronously and released through a synchronizer
# of its own domain, so its pin is bounded like a crossing.
set reset_ports [get_ports {rst_core_n rst_reg_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
# Reset assertion has no hold relation to either clock.
set_false_path -hold -from $reset_ports
