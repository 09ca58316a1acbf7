# ============================================================================
# synth.tcl : synthesis of sabha_bf at the slow corner
# ============================================================================

lassign $argv top netlist sdc_file report_dir
set sources [lrange $argv 4 end]

set_thread_count $::env(SYNTH_THREADS)

# ============================================================================
# Libraries
# ============================================================================

# Scan flops are swapped in by layout, so only flops with a plain scan twin
# of the same polarity (dfxtp, dfrtp, dfstp) may be chosen here. The drive
# strength 0 cells are barred because their slow edges land on SRAM address
# and select pins, which have the tightest slew limit of the design.
set dont_use {
  sky130_fd_sc_hd__probe_p_*      sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__dfxbp_*        sky130_fd_sc_hd__dfrbp_*
  sky130_fd_sc_hd__dfsbp_*        sky130_fd_sc_hd__dfbbp_*
  sky130_fd_sc_hd__dfbbn_*        sky130_fd_sc_hd__dfrtn_*
  sky130_fd_sc_hd__edfxtp_*       sky130_fd_sc_hd__edfxbp_*
  sky130_fd_sc_hd__sdf*           sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__dlx*           sky130_fd_sc_hd__dlr*
  sky130_fd_sc_hd__dlclkp_*       sky130_fd_sc_hd__dlygate*
  sky130_fd_sc_hd__dlymetal*
  sky130_fd_sc_hd__*_0
}

# A list of further cells to bar, one a line, such as all but the kinds of a
# spare cell group
if {[info exists ::env(SYNTH_EXTRA_DONT_USE)] && $::env(SYNTH_EXTRA_DONT_USE) ne ""} {
  set file [open $::env(SYNTH_EXTRA_DONT_USE) r]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend dont_use $line }
  }
  close $file
}

# The standard cells first: their library sets the units.
read_liberty -dont_use $dont_use $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_lef -tech $::env(TECH_LEF)
read_lef $::env(CELL_LEF) $::env(SRAM_LEF)

# ============================================================================
# Design rules
# ============================================================================

# Every register of the RTL keeps its own flop, so that the per-lane reload
# copies stay apart and sign-off can pair registers with the RTL by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells
set_reset_inputs $::env(SYNTH_RESETS)

# ============================================================================
# Floorplan
# ============================================================================

# Wire loads come from a rough placement in the layout's die, round the SRAMs
# and towards the pins. Without the floorplan the lanes and the FIR and FFT
# products came out about 5,000 um2 larger for the same slack.
if {[info exists ::env(SYNTH_FLOORPLAN)] && $::env(SYNTH_FLOORPLAN) ne ""} {
  read_def $::env(SYNTH_FLOORPLAN)
}

# ============================================================================
# Sources and constraints
# ============================================================================

set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters $sources
read_sdc -read_dir $::env(SIGNOFF_HELPERS) $sdc_file

# ============================================================================
# Synthesis
# ============================================================================

file mkdir $report_dir
synthesize -stages $report_dir/stages

# ============================================================================
# Reports and netlist
# ============================================================================

report_results > $report_dir/results.rpt
report_estimate -path_count 4 > $report_dir/estimate.rpt
report_cell_usage > $report_dir/cells.rpt
report_checks -path_count 10 -digits 3 > $report_dir/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
write_register_record $report_dir/registers.tsv
write_netlist $netlist
