# ============================================================================
# report_usage.tcl : stage runtime and peak memory
# ============================================================================

set peak_kb 0
set status [open /proc/self/status r]
foreach line [split [read $status] \n] {
  if {[regexp {^VmHWM:\s+(\d+)} $line -> peak_kb]} { break }
}
close $status
puts [format "usage: %.1f s, peak memory %.2f GB" \
  [expr {([clock milliseconds] - $start) / 1000.0}] [expr {$peak_kb / 1048576.0}]]
