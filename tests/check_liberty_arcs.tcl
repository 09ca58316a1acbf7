# ============================================================================
# check_liberty_arcs.tcl : timing model arcs against the routed block
# ============================================================================

set_thread_count 4

set faults 0
proc fault {message} {
  incr ::faults
  puts "check_liberty_arcs: $message"
}
proc stop {message} {
  puts "check_liberty_arcs: $message"
  puts "CHECK_LIBERTY_ARCS FAIL"
  exit 1
}

foreach name {CHECK_DB CHECK_CELL_LIB CHECK_SRAM_LIB CHECK_SPEF CHECK_SDC CHECK_LIBERTY} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    stop "$name is not set or names no file"
  }
}

# An arc may be pessimistic by up to 20 ps against the block's own figure
# and optimistic by 1 ps of rounding, in ns.
set pessimism_limit 0.020
set optimism_limit  0.001

# Sample of port paths on every interface of both clocks
set sample_inputs {
  stave_tvalid stave_tdata[0] stave_tdata[27] stave_tuser[4] beam_tready
  reg_req reg_we reg_addr[0] reg_addr[15] reg_wdata[31] scan_in[0] scan_in[8]
}
set sample_outputs {
  stave_tready beam_tvalid beam_tdata[0] beam_tdata[31] beam_tuser[6] beam_tlast
  reg_ack reg_rdata[0] reg_rdata[31] scan_out[0] scan_out[8]
}

# ============================================================================
# Liberty text
# ============================================================================

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# The group that opens with the brace at or after start, up to its own
# closing brace
proc group_at {text start} {
  set open [string first "\{" $text $start]
  set depth 0
  set length [string length $text]
  for {set index $open} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} { return [string range $text $open $index] }
      }
    }
  }
  stop "unbalanced braces after offset $start"
}

proc first_value {text} {
  if {![regexp {values\s*\(\s*"([^",]+)} $text -> value]} {
    stop "a table without values: [string range $text 0 80]"
  }
  return [string trim $value]
}

proc header_value {text name} {
  if {![regexp "\\m$name\\s*:\\s*(\[-0-9.\]+)" $text -> value]} {
    stop "no $name in the library header"
  }
  return $value
}

set model [read_text $::env(CHECK_LIBERTY)]

# Table templates and their first index values
set templates {}
foreach {whole name body} [regexp -all -inline {lu_table_template\s*\((\w+)\)\s*\{([^\}]*)\}} $model] {
  set first {}
  foreach axis {index_1 index_2} {
    if {[regexp "$axis\\s*\\(\\s*\"(\[^\",\]+)" $body -> value]} { lappend first $value }
  }
  dict set templates $name $first
}

# Arcs of one pin: a list of {related type table template value}
proc pin_arcs {model pin} {
  set start [string first "pin(\"$pin\")" $model]
  if {$start < 0} { stop "the model has no pin $pin" }
  set body [group_at $model $start]
  set arcs {}
  set offset 0
  while {[set at [string first "timing()" $body $offset]] >= 0} {
    set group [group_at $body $at]
    set related ""
    set type ""
    set offset [expr {$at + [string length $group]}]
    regexp {related_pin\s*:\s*"([^"]+)"} $group -> related
    regexp {timing_type\s*:\s*(\w+)} $group -> type
    foreach {whole table template} [regexp -all -inline {(\w+)\s*\((\w+)\)\s*\{} $group] {
      set table_start [string first $whole $group]
      lappend arcs [list $related $type $table $template [first_value [group_at $group $table_start]]]
    }
  }
  set capacitance ""
  regexp {\n\s*rise_capacitance\s*:\s*([0-9.]+)} $body -> capacitance
  return [list $arcs $capacitance]
}

# ----------------------------------------------------------------------------
# Corner of the model
# ----------------------------------------------------------------------------
set cell_header [string range [read_text $::env(CHECK_CELL_LIB)] 0 20000]
foreach name {nom_temperature nom_voltage} {
  set expected [header_value $cell_header $name]
  set found    [header_value $model $name]
  if {abs($expected - $found) > 1e-6} {
    fault "$name is $found in the model and $expected in the cell library"
  }
}
set corner_text "[header_value $model nom_temperature] C, [header_value $model nom_voltage] V"

# ============================================================================
# Block at the same corner
# ============================================================================

read_liberty $::env(CHECK_CELL_LIB)
read_liberty $::env(CHECK_SRAM_LIB)
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)

# The arcs do not depend on the port delays, so these are left out here and
# each sampled port gets a delay of 0 at its own clock.
set filtered {}
foreach line [split [read_text $::env(CHECK_SDC)] "\n"] {
  if {[regexp {^set_(input|output)_delay } $line]} { continue }
  lappend filtered $line
}
set sdc_channel [file tempfile sdc_copy check_liberty_arcs.sdc]
puts $sdc_channel [join $filtered "\n"]
close $sdc_channel
read_sdc $sdc_copy
file delete $sdc_copy

puts [format "%-16s %-12s %-8s %-6s %10s %10s %8s" port arc clock edge model block diff]

# A larger value is pessimistic for setup, hold and late arcs, a smaller one
# for early arcs.
proc compare {port arc clock edge model_value block_value {sign 1}} {
  set diff [expr {$model_value - $block_value}]
  puts [format "%-16s %-12s %-8s %-6s %10.4f %10.4f %8.4f" $port $arc $clock $edge $model_value $block_value $diff]
  set pessimism [expr {$sign * $diff}]
  if {$pessimism < -$::optimism_limit} {
    fault [format "%s %s %s: model %.4f ns is optimistic against the block's %.4f ns" $port $arc $edge $model_value $block_value]
  } elseif {$pessimism > $::pessimism_limit} {
    fault [format "%s %s %s: model %.4f ns is pessimistic by more than %.3f ns against the block's %.4f ns" $port $arc $edge $model_value $::pessimism_limit $block_value]
  }
}

proc check_first_index {templates template axis expected port} {
  set value [lindex [dict get $templates $template] $axis]
  if {$value eq "" || abs($value - $expected) > 1e-5} {
    stop "$port: table $template starts at $value, not at $expected, so it cannot be read at the block's condition"
  }
}

# ----------------------------------------------------------------------------
# Minimum period
# ----------------------------------------------------------------------------
# The block's minimum period is the timer's own, from paths between its
# registers, half-cycle paths included.
set compared 0
foreach clock {clk_core clk_reg} {
  lassign [pin_arcs $model $clock] arcs capacitance
  set found [lsearch -all -inline -index 1 $arcs minimum_period]
  if {[llength $found] == 0} { fault "$clock has no minimum_period"; continue }
  set block_value [sta::time_sta_ui [sta::find_clk_min_period [get_clocks $clock] 0]]
  foreach arc $found {
    lassign $arc related type table template value
    compare $clock "min period" $clock [lindex [split $table _] 0] $value $block_value
    incr compared
  }
}

# Clock uncertainty is part of the minimum period but of no port arc.
set_clock_uncertainty 0 [all_clocks]

# ----------------------------------------------------------------------------
# Setup and hold of inputs
# ----------------------------------------------------------------------------
# These arcs carry the block's derates, so they are compared with them.
foreach port $sample_inputs {
  lassign [pin_arcs $model $port] arcs capacitance
  set clocks [lsort -unique [lmap arc $arcs { lindex $arc 0 }]]
  if {[llength $clocks] != 1} { fault "$port has arcs to [llength $clocks] clocks"; continue }
  set clock [lindex $clocks 0]
  set period [get_property [get_clocks $clock] period]
  set_input_delay 0 -clock $clock [get_ports $port]

  foreach {type side} {setup_rising max hold_rising min} {
    foreach {table edge} {rise_constraint rise fall_constraint fall} {
      set found [lsearch -all -inline -index 1 [lsearch -all -inline -index 2 $arcs $table] $type]
      if {[llength $found] != 1} { fault "$port has [llength $found] $type $table tables"; continue }
      lassign [lindex $found 0] related type table template value
      check_first_index $templates $template 0 0 $port
      check_first_index $templates $template 1 0 $port
      set paths [find_timing_paths -path_delay $side -${edge}_from [get_ports $port] -to [get_clocks $clock]]
      if {[llength $paths] != 1} { fault "$port: the timer finds no $side path from a $edge"; continue }
      set slack [get_property [lindex $paths 0] slack]
      set block_value [expr {$side eq "max" ? $period - $slack : -$slack}]
      compare $port [lindex [split $type _] 0] $clock $edge $value $block_value
      incr compared
    }
  }
}

# ----------------------------------------------------------------------------
# Clock to output
# ----------------------------------------------------------------------------
# The delay arcs are written without the derates, which the top applies to
# them as cell delays, so the block is timed without them here.
unset_timing_derate
foreach port $sample_outputs {
  lassign [pin_arcs $model $port] arcs capacitance
  set found [lsearch -all -inline -index 1 $arcs rising_edge]
  set clocks [lsort -unique [lmap arc $found { lindex $arc 0 }]]
  if {[llength $clocks] != 1} { fault "$port has rising_edge arcs from [llength $clocks] clocks"; continue }
  set clock [lindex $clocks 0]
  set_output_delay 0 -clock $clock [get_ports $port]
  set_load 0 [get_ports $port]

  foreach {table edge} {cell_rise rise cell_fall fall} {
    set values {}
    foreach arc [lsearch -all -inline -index 2 $found $table] {
      lassign $arc related type table template value
      check_first_index $templates $template 0 0 $port
      check_first_index $templates $template 1 $capacitance $port
      lappend values $value
    }
    if {[llength $values] == 0} { fault "$port has no $table table"; continue }
    foreach {side pick label sign} {max max late 1 min min early -1} {
      set paths [find_timing_paths -path_delay $side -${edge}_to [get_ports $port]]
      if {[llength $paths] != 1} { fault "$port: the timer finds no $side path to a $edge"; continue }
      set block_value [get_property [lindex $paths 0] arrival]
      compare $port "clk-q $label" $clock $edge [tcl::mathfunc::$pick {*}$values] $block_value $sign
      incr compared
    }
  }
}

# ============================================================================
# Verdict
# ============================================================================

puts "check_liberty_arcs: $compared arcs compared at $corner_text"
if {$faults > 0} {
  puts "CHECK_LIBERTY_ARCS FAIL: $faults differences"
  exit 1
}
puts "CHECK_LIBERTY_ARCS PASS"
