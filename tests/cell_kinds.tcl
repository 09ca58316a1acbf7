# ============================================================================
# cell_kinds.tcl : cell count and area of a layout by kind
# ============================================================================

proc fail {message} {
  puts "CELL KINDS FAIL $message"
  exit 1
}

if {![info exists ::env(CELL_KINDS_DB)] || ![file exists $::env(CELL_KINDS_DB)]} {
  fail "CELL_KINDS_DB is not set or names no file"
}
read_db $::env(CELL_KINDS_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(CELL_KINDS_DB) holds no block"
}
set micron [$block getDbUnitsPerMicron]

# ============================================================================
# Kinds
# ============================================================================

# Each stage of the flow names the cells it adds, so a cell's kind follows
# from its name, or from its master where synthesis placed it.
set kinds {
  macro        "SRAM macros"
  tap          "taps"
  spare        "spares and their ties"
  port         "port buffers"
  placement    "placement repair"
  clock        "clock tree buffers"
  gate         "clock gates"
  setup        "setup repair after the tree"
  hold         "hold buffers"
  antenna      "antenna diodes and buffers"
  flop         "flops and latches"
  logic        "logic from synthesis"
}
foreach {kind title} $kinds {
  set count($kind) 0
  set area($kind) 0.0
}

proc kind_of {inst} {
  set name   [$inst getName]
  set master [$inst getMaster]
  set cell   [$master getName]
  if {[$master isBlock]}                                   { return macro }
  if {[regexp {__(fill|decap)} $cell]}                      { return fill }
  if {[regexp {__tapvpwrvgnd} $cell]}                       { return tap }
  if {[regexp {__diode} $cell] || [regexp {^ant} $name]}    { return antenna }
  if {[string match spare_* $name]}                         { return spare }
  if {[regexp {^(input|output)[0-9]} $name]}                { return port }
  if {[string match load_slew* $name]}                      { return placement }
  if {[regexp {^(clktrunk|clkslot|clkbuf|clkload)} $name]}  { return clock }
  if {[regexp {__s?dlclkp} $cell]}                          { return gate }
  if {[regexp {^(rebuffer|remap|split|gain|wire)} $name]}   { return setup }
  if {[string match hold* $name]}                           { return hold }
  if {[regexp {__(s?e?df|dl[xr])} $cell]}                   { return flop }
  return logic
}

foreach inst [$block getInsts] {
  set kind [kind_of $inst]
  if {$kind eq "fill"} {
    continue
  }
  set master [$inst getMaster]
  incr count($kind)
  set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# ============================================================================
# Table
# ============================================================================

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set total_count 0
set total_area 0.0
puts [format "%-30s %8s %14s" kind cells "area um2"]
foreach {kind title} $kinds {
  puts [format "%-30s %8d %14.0f" $title $count($kind) $area($kind)]
  incr total_count $count($kind)
  set total_area [expr {$total_area + $area($kind)}]
}
puts [format "%-30s %8d %14.0f" total $total_count $total_area]
if {$count(macro) != 8 || $total_count == 0} {
  fail "$count(macro) macros and $total_count cells in $::env(CELL_KINDS_DB)"
}
puts [format "utilization %.2f%% of a core of %.0f um2" [expr {100.0 * $total_area / $core_area}] $core_area]
puts "CELL KINDS DONE"
