# ============================================================================
# power_modes.tcl : power of the routed netlist from one activity file
# ============================================================================

foreach name {POWER_TECH_LEF POWER_CELL_LEF POWER_SRAM_LEF POWER_CELL_LIB POWER_SRAM_LIB
              POWER_NETLIST POWER_SDC POWER_SAIF POWER_SCOPE POWER_REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "POWER MODE FAIL $name is not set"
    exit 1
  }
}
set reports $::env(POWER_REPORTS)

# ============================================================================
# Design
# ============================================================================

read_lef $::env(POWER_TECH_LEF)
read_lef $::env(POWER_CELL_LEF)
read_lef $::env(POWER_SRAM_LEF)
read_liberty $::env(POWER_CELL_LIB)
read_liberty $::env(POWER_SRAM_LIB)
read_verilog $::env(POWER_NETLIST)
link_design sabha_bf

# Leakage alone needs no wires, so the corners without parasitics leave
# POWER_SPEF empty.
set loaded_drivers 0
set unloaded_drivers 0
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  report_parasitic_annotation -report_unannotated > $reports/parasitics.rpt

  # The extraction leaves out nets without loads (spare and tie outputs,
  # unused SRAM data bits and ignored input bits). Any other driver without
  # parasitics means that the SPEF does not belong to the netlist.
  set report [open $reports/parasitics.rpt]
  gets $report
  while {[gets $report line] >= 0} {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      puts "POWER MODE FAIL the unannotated driver $name is not in the netlist"
      exit 1
    }
    set loads {}
    if {$net ne "" && $net ne "NULL"} {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    }
    if {[llength $loads] > 0} {
      incr loaded_drivers
      if {$loaded_drivers <= 5} { puts "unannotated driver with loads: $name" }
    } else {
      incr unloaded_drivers
    }
  }
  close $report
  if {$loaded_drivers > 0} {
    puts "POWER MODE FAIL $loaded_drivers drivers with loads have no parasitics"
    exit 1
  }
}

# ============================================================================
# Constraints
# ============================================================================

# The mode file gives the clocks, drivers, loads and test controls. The port
# budgets that it sets do not change power.
source $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Activity and power
# ============================================================================

# The clocks must be defined first, because the reader counts toggles
# against the shortest clock period.
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation -report_unannotated > $reports/activity.rpt

report_power -digits 6 > $reports/power.rpt

set figures [open $reports/figures.txt w]
puts $figures "cell_library [file tail $::env(POWER_CELL_LIB)]"
puts $figures "sram_instances [llength [get_cells -quiet -filter {ref_name == sky130_sram_2kbyte_1rw1r_32x512_8} *]]"
puts $figures "unannotated_drivers_loaded $loaded_drivers"
puts $figures "unannotated_drivers_unloaded $unloaded_drivers"
close $figures
puts "POWER MODE DONE"
