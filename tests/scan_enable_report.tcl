# ============================================================================
# scan_enable_report.tcl : scan enable and crossing paths in capture
# ============================================================================

set_thread_count 4

proc fail {message} {
  puts "SCAN ENABLE REPORT FAIL $message"
  exit 1
}

foreach name {CAPTURE_DB CAPTURE_SPEF CAPTURE_CELL_LIB SRAM_LIB} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "$name is not set or names no file"
  }
}

# ============================================================================
# Design at one corner
# ============================================================================

read_liberty $::env(CAPTURE_CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(CAPTURE_DB)
read_spef $::env(CAPTURE_SPEF)

set ::clock_tree_built 1
read_sdc constraints/capture.sdc

# ============================================================================
# Scan enable loads
# ============================================================================

# Every scan flop takes the enable on SCE, and every register clock gate on
# its test enable, also named SCE.
set enable_pins [get_pins -hierarchical */SCE]
set flop_count 0
set gate_count 0
foreach pin $enable_pins {
  set master [get_property [get_property $pin instance] ref_name]
  if {[string match *sdlclkp* $master]} {
    incr gate_count
  } elseif {[string match *sdf* $master]} {
    incr flop_count
  }
}
if {$flop_count == 0 || $gate_count == 0} {
  fail "no scan flop or no clock gate test enable found ($flop_count, $gate_count)"
}
puts "scan_enable_report: $flop_count scan flop enables, $gate_count clock gate enables"

# ============================================================================
# Worst paths from the enable
# ============================================================================

proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    fail "no $kind path for $args"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  return [list $slack $start $end]
}

foreach kind {max min} label {setup hold} {
  lassign [worst $kind -from [get_ports scan_en] -to $enable_pins] slack start end
  puts [format "scan_enable_report: %-5s scan_en %8.3f ns  %s to %s" $label $slack $start $end]
}

# Through the enable of any other load, such as the SRAM chip selects
lassign [worst max -from [get_ports scan_en]] slack start end
puts [format "scan_enable_report: setup any   %8.3f ns  %s to %s" $slack $start $end]

# ============================================================================
# Worst crossing
# ============================================================================

lassign [worst max -from [get_clocks clk_reg] -to [get_clocks clk_core]] slack start end
puts [format "scan_enable_report: crossing reg to core %8.3f ns  %s to %s" $slack $start $end]
lassign [worst max -from [get_clocks clk_core] -to [get_clocks clk_reg]] slack start end
puts [format "scan_enable_report: crossing core to reg %8.3f ns  %s to %s" $slack $start $end]
puts "SCAN ENABLE REPORT DONE"
