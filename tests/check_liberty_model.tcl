# ============================================================================
# check_liberty_model.tcl : timing model timed as a cell of the chip
# ============================================================================

set_thread_count 4
source [file join [file dirname [info script]] check_liberty_common.tcl]

require_files {CHECK_LIBERTY CHECK_SDC}
if {![info exists ::env(CHECK_FIGURES)]} { stop "CHECK_FIGURES is not set" }
set reset_ports [expr {[info exists ::env(CHECK_RESET_PORTS)] ? $::env(CHECK_RESET_PORTS) : ""}]
set started [clock seconds]

set model [read_text $::env(CHECK_LIBERTY)]

# ============================================================================
# Test faults
# ============================================================================

# A fault edits a copy of the model before it is read: inner_arc lowers the
# inner point of the first setup table by 50 ps, pin_capacitance halves the
# first input's capacitance, slew_limit raises the first input's
# max_transition by 0.1 ns and load_limit the first output's max_capacitance
# by 20 fF.
proc edit_pin {text direction pattern script} {
  foreach group [groups $text {\n\s*pin\s*\(\s*"([^"]+)"\s*\)\s*\{}] {
    lassign $group name start end
    set body [string range $text $start $end]
    if {[attribute $body direction] ne $direction || [attribute $body clock false] eq "true"} { continue }
    if {![regexp $pattern $body]} { continue }
    set edited [apply [list {body name} $script] $body $name]
    return [list $name "[string range $text 0 [expr {$start - 1}]]$edited[string range $text [expr {$end + 1}] end]"]
  }
  stop "no $direction pin matches $pattern for the fault"
}

proc lower_inner_setup {body name} {
  set at [string first "timing_type : setup_rising" $body]
  set table [string first "rise_constraint" $body $at]
  set open [string first "values" $body $table]
  set close [string first ";" $body $open]
  set rows [table_values [string range $body $open $close]]
  set row [expr {([llength $rows] - 1) / 2}]
  set column [expr {([llength [lindex $rows 0]] - 1) / 2}]
  lset rows $row $column [format %.5f [expr {[lindex $rows $row $column] - 0.050}]]
  set text [join [lmap values $rows { string cat "\"" [join $values ,] "\"" }] ", \\\n "]
  puts "check_liberty_arcs: fault planted in $name setup rise_constraint, row $row column $column"
  return "[string range $body 0 [expr {$open - 1}]]values($text);[string range $body [expr {$close + 1}] end]"
}

proc scale_attributes {body names factor offset} {
  foreach name $names {
    set start 0
    while {[regexp -start $start -indices "\\n\\s*$name\\s*:\\s*(\[0-9.\]+)" $body match number]} {
      set value [format %.6f [expr {[string range $body {*}$number] * $factor + $offset}]]
      set body [string replace $body {*}$number $value]
      set start [expr {[lindex $number 0] + [string length $value]}]
    }
  }
  return $body
}

set fault [expr {[info exists ::env(CHECK_LIBERTY_FAULT)] ? $::env(CHECK_LIBERTY_FAULT) : ""}]
switch -- $fault {
  "" {}
  inner_arc {
    lassign [edit_pin $model input {timing_type : setup_rising} {lower_inner_setup $body $name}] name model
  }
  pin_capacitance {
    lassign [edit_pin $model input {timing_type} \
      {scale_attributes $body {capacitance rise_capacitance fall_capacitance} 0.5 0}] name model
    puts "check_liberty_arcs: fault planted, capacitance of $name halved"
  }
  slew_limit {
    lassign [edit_pin $model input {timing_type} {scale_attributes $body max_transition 1 0.1}] name model
    puts "check_liberty_arcs: fault planted, max_transition of $name raised by 0.1 ns"
  }
  load_limit {
    lassign [edit_pin $model output {timing_type} {scale_attributes $body max_capacitance 1 0.02}] name model
    puts "check_liberty_arcs: fault planted, max_capacitance of $name raised by 0.02 pF"
  }
  default { stop "unknown CHECK_LIBERTY_FAULT $fault" }
}

set templates [parse_templates $model]
set pins      [parse_pins $model]
set buses     [parse_buses $model]
if {![regexp {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} $model -> cell]} { stop "the model has no cell" }

# ============================================================================
# Model in a chip of its own
# ============================================================================

# The chip here is the model cell with every pin on a port of the same
# name, so that the timer reads the tables exactly as a chip would.
set declarations {}
set connections {}
set bus_pins {}
dict for {bus range} $buses {
  lassign $range from to
  set direction [dict get $pins "$bus\[$to\]" direction]
  lappend declarations "  $direction \[$from:$to\] $bus;"
  lappend connections ".$bus\($bus\)"
  for {set bit [expr {min($from, $to)}]} {$bit <= max($from, $to)} {incr bit} {
    lappend bus_pins "$bus\[$bit\]"
  }
}
dict for {name pin} $pins {
  if {[lsearch -exact $bus_pins $name] >= 0} { continue }
  if {[string first "\[" $name] >= 0} { stop "pin $name belongs to no bus" }
  lappend declarations "  [dict get $pin direction] $name;"
  lappend connections ".$name\($name\)"
}
set port_names [lmap connection $connections { lindex [split [string range $connection 1 end] (] 0 }]
set chip_channel [file tempfile chip_path check_liberty_chip.v]
puts $chip_channel "module ${cell}_chip ([join $port_names {, }]);"
puts $chip_channel [join $declarations "\n"]
puts $chip_channel "  $cell u_model ([join $connections {, }]);"
puts $chip_channel "endmodule"
close $chip_channel

set model_channel [file tempfile model_path check_liberty_model.lib]
puts -nonewline $model_channel $model
close $model_channel

read_liberty $model_path
read_verilog $chip_path
link_design ${cell}_chip
file delete $chip_path $model_path

# ----------------------------------------------------------------------------
# Constraints as the chip would keep them
# ----------------------------------------------------------------------------
# Port delays are set for each item below. The block's inner pins, cells and
# design limits are left out, because the model alone must carry its limits.
set commands [sdc_commands $::env(CHECK_SDC)]
set kept {}
foreach command $commands {
  if {[regexp {^set_(input|output)_delay |^set_max_(transition|capacitance|fanout) |^set_driving_cell } $command]} { continue }
  if {[regexp {get_pins|get_cells|get_lib_cells|get_nets} $command]} { continue }
  lappend kept $command
}
set sdc_channel [file tempfile sdc_path check_liberty_model.sdc]
puts $sdc_channel [join $kept "\n"]
close $sdc_channel
read_sdc $sdc_path
file delete $sdc_path

set periods [clock_periods $commands]
set bound   [reset_bound $commands $reset_ports]
set_clock_uncertainty 0 [all_clocks]

# ============================================================================
# Items and passes
# ============================================================================

set items {}
set seen {}
proc add_item {kind port clock edge point conditions sign} {
  set key [list $kind $port $clock $edge $conditions]
  if {[dict exists $::seen $key]} { return }
  dict set ::seen $key 1
  lappend ::items [dict create id [llength $::items] kind $kind port $port clock $clock edge $edge \
    point $point conditions $conditions sign $sign]
}

proc table_axes {template} {
  if {$template eq "scalar" || $template eq ""} { return {} }
  if {![dict exists $::templates $template]} { stop "no template $template" }
  return [dict get $::templates $template]
}

set arc_count 0
set table_count 0
set periods_text {}
set port_lines {}
dict for {name pin} $pins {
  set direction [dict get $pin direction]
  set related_clocks {}
  foreach arc [dict get $pin arcs] {
    incr arc_count
    set clock [dict get $arc related]
    set type  [dict get $arc type]
    if {[llength [get_clocks -quiet $clock]] != 1} { stop "$name: arc related to $clock, which is no clock" }
    lappend related_clocks $clock
    foreach table [dict get $arc tables] {
      incr table_count
      lassign $table table_kind template values
      set axes [table_axes $template]
      set edge [expr {[string match rise_* $table_kind] || [string match *_rise $table_kind] ? "rise" : "fall"}]
      set capacitance [dict get $pin rise_capacitance]
      switch -- $type {
        setup_rising - hold_rising {
          set kind [expr {$type eq "hold_rising" ? "hold" : ([lsearch -exact $reset_ports $name] >= 0 ? "reset" : "setup")}]
          set kinds [list $kind 1]
        }
        rising_edge {
          switch -glob -- $table_kind {
            cell_*       { set kinds {late 1 early -1} }
            *_transition { set kinds {slew_max 1 slew_min -1} }
            default      { stop "$name: $table_kind in a rising_edge arc" }
          }
        }
        minimum_period {
          dict set periods_text $name [lindex $values 0 0]
          continue
        }
        min_pulse_width     { set kinds {pulse 1} }
        max_clock_tree_path { set kinds {latency_max 1} }
        min_clock_tree_path { set kinds {latency_min -1} }
        default { stop "$name: arc type $type is not compared" }
      }
      foreach point [table_points $axes] {
        lassign $point label indices
        set conditions [point_conditions $axes $indices $name $clock $capacitance]
        if {$direction eq "input" && [dict get $pin clock] ne "true"} {
          dict set conditions "delay $name" $clock
        }
        foreach {kind sign} $kinds {
          add_item $kind $name $clock $edge $label $conditions $sign
        }
      }
    }
  }
  set related_clocks [lsort -unique $related_clocks]
  if {$direction eq "output" && [llength $related_clocks] > 1} {
    stop "$name has arcs from [llength $related_clocks] clocks"
  }
  lappend port_lines [list port $name $direction [llength [dict get $pin arcs]] $related_clocks \
    [dict get $pin rise_capacitance] [dict get $pin fall_capacitance]]
}

# Items go into the first pass whose conditions they share.
set passes {}
set pass_conditions {}
foreach item $items {
  set placed ""
  set index 0
  foreach conditions $pass_conditions {
    set fits 1
    dict for {key value} [dict get $item conditions] {
      if {[dict exists $conditions $key] && [dict get $conditions $key] ne $value} { set fits 0; break }
    }
    if {$fits} { set placed $index; break }
    incr index
  }
  if {$placed eq ""} {
    set placed [llength $pass_conditions]
    lappend pass_conditions {}
  }
  lset pass_conditions $placed [dict merge [lindex $pass_conditions $placed] [dict get $item conditions]]
  dict lappend passes $placed $item
}

# ============================================================================
# Figures of the model
# ============================================================================

foreach line $port_lines {
  lassign $line what name direction arcs clocks
  if {$direction eq "output" && [llength $clocks] == 1} {
    set_output_delay 0 -clock [get_clocks $clocks] [get_ports $name]
  }
}
set figures [measure_passes $passes $periods $bound {-include_internal_latency}]

# Limits at the ports, each from a slew or load of 0 upwards
set inputs  [lmap line $port_lines { expr {[lindex $line 2] eq "input" ? [lindex $line 1] : [continue]} }]
set outputs [lmap line $port_lines { expr {[lindex $line 2] eq "output" ? [lindex $line 1] : [continue]} }]
set_input_transition 0 [get_ports $inputs]
set_load 0 [get_ports $outputs]
set slew_limits     [port_limits $inputs slew 2.0 -max_slew]
set load_limits     [port_limits $outputs load 0.5 {-max_slew -max_capacitance}]
set capacity_limits [port_limits $outputs load 0.5 -max_capacitance]

set lines [list [list model $cell [dict size $pins] $arc_count $table_count [llength $items] [dict size $passes] \
  [expr {[clock seconds] - $started}]]]
foreach line $port_lines {
  set name [lindex $line 1]
  if {[dict exists $slew_limits $name]} {
    set limits [list [dict get $slew_limits $name] ""]
  } else {
    set limits [list [dict get $load_limits $name] [dict get $capacity_limits $name]]
  }
  lappend lines [concat $line $limits]
}
dict for {clock value} $periods_text {
  lappend lines [list period $clock $value]
}
foreach {whole supply} [regexp -all -inline {pg_pin\s*\(\s*"([^"]+)"} $model] {
  lappend lines [list supply $supply]
}
dict for {pass pass_items} $passes {
  foreach item $pass_items {
    lappend lines [list item $pass $item [dict get $figures [dict get $item id]]]
  }
}
write_text $::env(CHECK_FIGURES) "[join $lines \n]\n"
puts "check_liberty_arcs: model $cell, [dict size $pins] pins, $arc_count arcs, $table_count tables,\
 [llength $items] points in [dict size $passes] passes, [expr {[clock seconds] - $started}] s"
