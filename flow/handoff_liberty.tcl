# ============================================================================
# handoff_liberty.tcl : timing model of the block at one corner
# ============================================================================

set_thread_count 4

set corner $::env(HANDOFF_CORNER)
set mode   $::env(HANDOFF_MODE)
set out    $::env(HANDOFF_OUT)
set resets $::env(HANDOFF_RESET_PORTS)

# The functional model keeps the plain name, the test model names its mode.
set name [expr {$mode eq "func" ? "sabha_bf_$corner" : "sabha_bf_${mode}_$corner"}]
set model_path $out/$name.lib

# ----------------------------------------------------------------------------
# Design at this corner alone
# ----------------------------------------------------------------------------
# With several corners loaded, every model would take the slow corner's
# clock-to-output times, which hides hold at the top.
read_liberty $::env(HANDOFF_CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(HANDOFF_DB)
read_spef $out/sabha_bf_$corner.spef

# The mode's constraints are read without set_driving_cell, because the
# model would otherwise count the driver's delay into every arc.
set sdc_path $out/work/model_$mode.sdc
read_sdc $sdc_path

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
write_timing_model -library_name $name -cell_name sabha_bf $model_path

# ----------------------------------------------------------------------------
# Reset release
# ----------------------------------------------------------------------------
# The timer writes each reset's setup arc against the propagated clock, but
# the block bounds the release by a set_max_delay without clock latency, so
# the written arc is optimistic by about one insertion delay. The arc is
# rewritten, point by point, from the block's checks of the reset under that
# bound: recovery at the synchronizers, and in capture, where scan_mode
# bypasses them, recovery at every register and setup at the clock gates.
# A chip that times the reset to the same bound then gets the block's own
# figure. Like every port arc it holds no clock uncertainty.
proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc group_end {text open} {
  set depth 0
  set index $open
  while {[regexp -start $index -indices {[{}]} $text match]} {
    set index [lindex $match 0]
    if {[string index $text $index] eq "\{"} {
      incr depth
    } else {
      incr depth -1
      if {$depth == 0} { return $index }
    }
    incr index
  }
  error "unbalanced braces after offset $open"
}

set sdc_text [string map [list "\\\n" ""] [read_text $sdc_path]]
set model [read_text $model_path]
set_clock_uncertainty 0 [all_clocks]

foreach reset $resets {
  set bound_pattern [string map [list @ $reset] {set_max_delay[^\n]*-from [^\n]*get_ports \{@\}[^\n]*\s([0-9.]+)\s*\n}]
  if {![regexp $bound_pattern $sdc_text -> bound]} {
    error "no set_max_delay bounds the release of $reset"
  }

  set pin_start [string first "pin(\"$reset\")" $model]
  if {$pin_start < 0} { error "the model has no pin $reset" }
  set pin_end [group_end $model [string first "\{" $model $pin_start]]
  set arc_type [string first "timing_type : setup_rising;" $model $pin_start]
  if {$arc_type < 0 || $arc_type > $pin_end} { error "$reset has no setup arc in the model" }
  set arc_start [string last "timing()" $model $arc_type]
  set arc_end [group_end $model [string first "\{" $model $arc_start]]
  regexp {related_pin\s*:\s*"([^"]+)"} [string range $model $arc_start $arc_end] -> clock

  set_input_delay 0 -clock [get_clocks $clock] [get_ports $reset]
  set rewritten 0
  set offset $arc_start
  while {[regexp -start $offset -indices {(rise|fall)_constraint\s*\((\w+)\)\s*\{} $model match edge_range template_range]
         && [lindex $match 0] < $arc_end} {
    set edge [string range $model {*}$edge_range]
    set template [string range $model {*}$template_range]
    regexp [string map [list @ $template] {lu_table_template\(@\)\s*\{([^\}]*)\}}] $model -> template_body
    foreach axis {1 2} {
      regexp "variable_$axis\\s*:\\s*(\\w+)" $template_body -> variable($axis)
      regexp "index_$axis\\s*\\(\\s*\"(\[^\"\]*)\"" $template_body -> index
      set values($axis) [split [string map {" " ""} $index] ,]
    }
    if {$variable(1) ne "related_pin_transition" || $variable(2) ne "constrained_pin_transition"} {
      error "$reset: table $template is not by clock and reset slew"
    }

    set rows {}
    foreach clock_slew $values(1) {
      set_input_transition $clock_slew [get_ports $clock]
      set row {}
      foreach reset_slew $values(2) {
        set_input_transition $reset_slew [get_ports $reset]
        set slack ""
        foreach path [find_timing_paths -path_delay max -${edge}_from [get_ports $reset] \
                        -to [get_clocks $clock] -group_path_count 1] {
          set path_slack [get_property $path slack]
          if {$slack eq "" || $path_slack < $slack} { set slack $path_slack }
        }
        if {$slack eq ""} { error "$reset: no check of $clock from a $edge edge" }
        lappend row [format %.5f [expr {$bound - $slack}]]
      }
      lappend rows "\"[join $row ,]\""
    }

    set table_end [group_end $model [lindex $match 1]]
    set values_start [string first "values" $model [lindex $match 1]]
    set values_end [string first ";" $model $values_start]
    set old_length [expr {$values_end - $values_start}]
    set text "values([join $rows ", \\\n "])"
    set model [string replace $model $values_start [expr {$values_end - 1}] $text]
    set shift [expr {[string length $text] - $old_length}]
    set arc_end [expr {$arc_end + $shift}]
    set offset [expr {$table_end + $shift}]
    incr rewritten
  }
  if {$rewritten == 0} { error "$reset: no constraint table in its setup arc" }
  puts "handoff: $reset setup arc to $clock rewritten from the block's checks under the $bound ns bound"
}

set channel [open $model_path w]
puts -nonewline $channel $model
close $channel
puts "handoff: timing model of $mode at $corner"
