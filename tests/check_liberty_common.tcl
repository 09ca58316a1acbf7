# ============================================================================
# check_liberty_common.tcl : model tables, points and timer figures
# ============================================================================

proc stop {message} {
  puts "check_liberty_arcs: $message"
  puts "CHECK_LIBERTY_ARCS FAIL"
  exit 1
}

proc require_files {names} {
  foreach name $names {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
      stop "$name is not set or names no file"
    }
  }
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# ============================================================================
# Liberty text
# ============================================================================

# Index of the brace that closes the group opened at open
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
  stop "unbalanced braces after offset $open"
}

proc attribute {body name {default ""}} {
  if {[regexp "\\n\\s*$name\\s*:\\s*\"?(\[^\";\]+)\"?\\s*;" $body -> value]} {
    return [string trim $value]
  }
  return $default
}

proc table_values {body} {
  if {![regexp {values\s*\(([^;]*)\)\s*;} $body -> list]} {
    stop "a table without values: [string range $body 0 80]"
  }
  set rows {}
  foreach {whole row} [regexp -all -inline {"([^"]*)"} $list] {
    lappend rows [split [string map {" " ""} $row] ,]
  }
  return $rows
}

# Groups of one kind at the top level of body, as {name start end open}
proc groups {body pattern} {
  set found {}
  set offset 0
  while {[regexp -start $offset -indices $pattern $body match name]} {
    set open [expr {[lindex $match 1]}]
    set close [group_end $body $open]
    lappend found [list [string range $body {*}$name] [lindex $match 0] $close $open]
    set offset [expr {$close + 1}]
  }
  return $found
}

# Templates: name -> list of {variable index_values}
proc parse_templates {text} {
  set templates {}
  foreach {whole name body} [regexp -all -inline {lu_table_template\s*\((\w+)\)\s*\{([^\}]*)\}} $text] {
    set axes {}
    foreach n {1 2} {
      if {[regexp "variable_$n\\s*:\\s*(\\w+)" $body -> variable]} {
        if {![regexp "index_$n\\s*\\(\\s*\"(\[^\"\]*)\"" $body -> values]} {
          stop "template $name has variable_$n without index_$n"
        }
        lappend axes [list $variable [split [string map {" " ""} $values] ,]]
      }
    }
    dict set templates $name $axes
  }
  return $templates
}

# Pins: name -> dict of direction, clock, capacitances, limits and arcs. An
# arc is a dict of related, type, early and tables, a table a list of
# {kind template values}.
proc parse_pins {text} {
  set pins {}
  foreach group [groups $text {\n\s*pin\s*\(\s*"([^"]+)"\s*\)\s*\{}] {
    lassign $group name start end
    set body [string range $text $start $end]
    set first_timing [string first "timing()" $body]
    set head [expr {$first_timing < 0 ? $body : [string range $body 0 $first_timing]}]
    set pin [dict create direction [attribute $head direction] clock [attribute $head clock false] \
      rise_capacitance [attribute $head rise_capacitance [attribute $head capacitance]] \
      fall_capacitance [attribute $head fall_capacitance [attribute $head capacitance]] \
      max_transition [attribute $head max_transition] max_capacitance [attribute $head max_capacitance] arcs {}]
    foreach timing [groups $body {\n\s*(timing)\s*\(\s*\)\s*\{}] {
      set arc_body [string range $body [expr {[lindex $timing 3] + 1}] [lindex $timing 2]]
      set tables {}
      foreach table [groups $arc_body {\n\s*(\w+)\s*\(\s*\w*\s*\)\s*\{}] {
        lassign $table kind table_start table_end
        set table_body [string range $arc_body $table_start $table_end]
        regexp {\w+\s*\(\s*(\w*)\s*\)} $table_body -> template
        lappend tables [list $kind $template [table_values $table_body]]
      }
      dict lappend pin arcs [dict create related [attribute $arc_body related_pin $name] \
        type [attribute $arc_body timing_type] early [expr {[attribute $arc_body sdf_cond] ne ""}] \
        tables $tables]
    }
    dict set pins $name $pin
  }
  if {[dict size $pins] == 0} { stop "the model has no pins" }
  return $pins
}

# Buses: name -> {from to}
proc parse_buses {text} {
  set types {}
  foreach {whole name body} [regexp -all -inline {\n\s*type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^\}]*)\}} $text] {
    dict set types $name [list [attribute "\n$body" bit_from] [attribute "\n$body" bit_to]]
  }
  set buses {}
  foreach {whole name body} [regexp -all -inline {\n\s*bus\s*\(\s*"([^"]+)"\s*\)\s*\{([^\}]*?)\n\s*pin\s*\(} $text] {
    set type [attribute "\n$body" bus_type]
    if {![dict exists $types $type]} { stop "bus $name has no type $type" }
    dict set buses $name [dict get $types $type]
  }
  return $buses
}

# ============================================================================
# Points of the tables
# ============================================================================

# First, last and middle index of an axis of count values
proc axis_positions {count} {
  return [lsort -integer -unique [list 0 [expr {($count - 1) / 2}] [expr {$count - 1}]]]
}

# Points of a table, each {label indices}: the four corners and one inner
# point of a two-axis table, the ends and the middle of a one-axis table
proc table_points {axes} {
  switch [llength $axes] {
    0 { return {{scalar {}}} }
    1 {
      set count [llength [lindex $axes 0 1]]
      set points {}
      foreach position [axis_positions $count] {
        set label [expr {$position == 0 ? "least" : ($position == $count - 1 ? "greatest" : "inner")}]
        lappend points [list $label [list $position]]
      }
      return $points
    }
    2 {
      set last1 [expr {[llength [lindex $axes 0 1]] - 1}]
      set last2 [expr {[llength [lindex $axes 1 1]] - 1}]
      set points [list [list least {0 0}] [list greatest [list $last1 $last2]] \
        [list least-greatest [list 0 $last2]] [list greatest-least [list $last1 0]]]
      if {$last1 >= 2 && $last2 >= 2} {
        lappend points [list inner [list [expr {$last1 / 2}] [expr {$last2 / 2}]]]
      } else {
        stop "a table of [expr {$last1 + 1}] by [expr {$last2 + 1}] values has no inner point"
      }
      return $points
    }
  }
  stop "a table with [llength $axes] axes"
}

# Conditions of one table point: clock slew, port slew or port load, keyed
# by what they set
proc point_conditions {axes indices port clock pin_capacitance} {
  set conditions {}
  foreach axis $axes index $indices {
    lassign $axis variable values
    set value [lindex $values $index]
    switch -- $variable {
      related_pin_transition -
      input_net_transition {
        dict set conditions "clock_slew $clock" $value
      }
      constrained_pin_transition {
        dict set conditions "slew $port" $value
      }
      total_output_net_capacitance {
        # The timer adds the model pin's own capacitance to the load outside.
        dict set conditions "load $port" [format %.7f [expr {max(0.0, $value - $pin_capacitance)}]]
      }
      default { stop "$port: table axis $variable is not understood" }
    }
  }
  return $conditions
}

# ============================================================================
# Timer figures
# ============================================================================

proc capture {command} {
  sta::redirect_string_begin
  if {[catch {uplevel 1 $command} message]} {
    sta::redirect_string_end
    stop "$command: $message"
  }
  return [sta::redirect_string_end]
}

# Worst slack of the paths, and the arrival of the path that has it
proc worst_path {paths} {
  set slack ""
  set arrival ""
  foreach path $paths {
    set path_slack [get_property $path slack]
    if {$slack eq "" || $path_slack < $slack} {
      set slack $path_slack
      set arrival [get_property $path arrival]
    }
  }
  return [list $slack $arrival]
}

# Insertion of each clock, early and late, rise and fall. Where
# latency_derates holds the derate commands, they are lifted for the report.
set latency_derates {}

proc clock_latencies {options} {
  set latencies {}
  set clock ""
  set edge ""
  if {[llength $::latency_derates] > 0} { unset_timing_derate }
  set text [capture [list report_clock_latency -digits 5 {*}$options]]
  foreach command $::latency_derates { eval $command }
  foreach line [split $text "\n"] {
    if {[regexp {^Clock\s+(\S+)} $line -> clock]} { continue }
    if {[regexp {^(rise|fall)\s*->} $line -> edge]} { continue }
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> early late]} {
      dict set latencies "$clock $edge min" $early
      dict set latencies "$clock $edge max" $late
    }
  }
  return $latencies
}

# Worst slack of the high and low pulse width checks of each clock
proc pulse_slacks {} {
  set slacks {}
  set text [capture {report_check_types -min_pulse_width -max_count 1000000 -digits 5}]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\((high|low)\)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> pin level required actual slack]} {
      continue
    }
    set object [get_pins -quiet $pin]
    if {[llength $object] == 0} { set object [get_ports -quiet $pin] }
    foreach clock [get_property $object clocks] {
      set key "[get_name $clock] $level"
      if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
        dict set slacks $key $slack
      }
    }
  }
  return $slacks
}

# Worst slack of the given limit checks over the pins of a port's net
proc net_limit_slack {port checks} {
  set net [get_nets -quiet -of_objects [get_ports $port]]
  if {[llength $net] != 1} { stop "$port has no net" }
  set worst ""
  set text [capture [list report_check_types {*}$checks -net $net -max_count 1000 -digits 6]]
  foreach line [split $text "\n"] {
    if {[regexp {^\S+\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((MET|VIOLATED)\)} $line -> limit value slack]} {
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
  }
  if {$worst eq ""} { stop "$port: the timer reports no [join $checks { or }] limit on its net" }
  return $worst
}

# Largest input slew, or load outside, at which no pin of each port's net
# breaks the given limits, found by halving the interval
proc port_limits {ports setting upper checks} {
  set low {}
  set high {}
  foreach port $ports {
    dict set low $port 0.0
    dict set high $port $upper
  }
  for {set step 0} {$step < 20} {incr step} {
    foreach port $ports {
      set value [expr {([dict get $low $port] + [dict get $high $port]) / 2.0}]
      if {$setting eq "slew"} {
        set_input_transition $value [get_ports $port]
      } else {
        set_load $value [get_ports $port]
      }
    }
    foreach port $ports {
      set value [expr {([dict get $low $port] + [dict get $high $port]) / 2.0}]
      if {[net_limit_slack $port $checks] >= 0} {
        dict set low $port $value
      } else {
        dict set high $port $value
      }
    }
  }
  set limits {}
  foreach port $ports {
    if {[dict get $high $port] == $upper} { stop "$port: no $setting limit below $upper" }
    dict set limits $port [dict get $low $port]
  }
  foreach port $ports {
    if {$setting eq "slew"} {
      set_input_transition 0 [get_ports $port]
    } else {
      set_load 0 [get_ports $port]
    }
  }
  return $limits
}

# ----------------------------------------------------------------------------
# Passes
# ----------------------------------------------------------------------------
# Every item of a pass is measured after one timing update, with the clock
# slews, input slews, input delays and loads that its table point needs.

set applied {}

proc apply_conditions {conditions} {
  dict for {key value} $conditions {
    if {[dict exists $::applied $key] && [dict get $::applied $key] eq $value} { continue }
    lassign $key what object
    switch -- $what {
      clock_slew { set_input_transition $value [get_ports $object] }
      slew       { set_input_transition $value [get_ports $object] }
      load       { set_load $value [get_ports $object] }
      delay {
        if {[dict exists $::applied $key]} {
          unset_input_delay -clock [get_clocks [dict get $::applied $key]] [get_ports $object]
        }
        set_input_delay 0 -clock [get_clocks $value] [get_ports $object]
      }
      default { stop "unknown condition $key" }
    }
    dict set ::applied $key $value
  }
}

# Figure of one item in the present pass, or "" where the timer has none.
# A reset is timed against the bound of its set_max_delay, without clock
# latency, so its figure counts from that bound.
proc measure {item period_of reset_bound latencies pulses} {
  set kind  [dict get $item kind]
  set port  [dict get $item port]
  set clock [dict get $item clock]
  set edge  [dict get $item edge]
  switch -- $kind {
    setup - hold - reset {
      set side [expr {$kind eq "hold" ? "min" : "max"}]
      lassign [worst_path [find_timing_paths -path_delay $side -${edge}_from [get_ports $port] \
        -to [get_clocks $clock]]] slack arrival
      if {$slack eq ""} { return "" }
      switch -- $kind {
        setup    { return [expr {[dict get $period_of $clock] - $slack}] }
        hold     { return [expr {-$slack}] }
        reset    { return [expr {$reset_bound - $slack}] }
      }
    }
    late - early {
      set side [expr {$kind eq "late" ? "max" : "min"}]
      lassign [worst_path [find_timing_paths -path_delay $side -${edge}_to [get_ports $port] \
        -from [get_clocks $clock]]] slack arrival
      return $arrival
    }
    slew_max - slew_min {
      set side [lindex [split $kind _] 1]
      return [get_property [get_ports $port] slew_${side}_${edge}]
    }
    latency_max - latency_min {
      set key "$clock $edge [lindex [split $kind _] 1]"
      return [expr {[dict exists $latencies $key] ? [dict get $latencies $key] : ""}]
    }
    pulse {
      set key "$clock [expr {$edge eq "rise" ? "high" : "low"}]"
      if {![dict exists $pulses $key]} { return "" }
      return [expr {[dict get $period_of $clock] / 2.0 - [dict get $pulses $key]}]
    }
  }
  stop "unknown item kind $kind"
}

# Items of every pass: pass -> list of items. Each pass needs one update,
# then every item in it is measured.
proc measure_passes {passes period_of reset_bound latency_options} {
  set figures {}
  dict for {pass items} $passes {
    set conditions {}
    foreach item $items {
      set conditions [dict merge $conditions [dict get $item conditions]]
    }
    apply_conditions $conditions
    set latencies {}
    set pulses {}
    if {[lsearch -glob [lmap item $items { dict get $item kind }] latency_*] >= 0} {
      set latencies [clock_latencies $latency_options]
    }
    if {[lsearch [lmap item $items { dict get $item kind }] pulse] >= 0} {
      set pulses [pulse_slacks]
    }
    foreach item $items {
      dict set figures [dict get $item id] [measure $item $period_of $reset_bound $latencies $pulses]
    }
  }
  return $figures
}

# ============================================================================
# Constraints
# ============================================================================

# Commands of a written SDC, continued lines joined
proc sdc_commands {path} {
  set commands {}
  set command ""
  foreach line [split [read_text $path] "\n"] {
    if {[regexp {^\s*#} $line] && $command eq ""} { continue }
    if {[string index $line end] eq "\\"} {
      append command [string range $line 0 end-1]
      continue
    }
    append command $line
    if {[string trim $command] ne ""} { lappend commands $command }
    set command ""
  }
  return $commands
}

# The bound of the resets' set_max_delay
proc reset_bound {commands reset_ports} {
  foreach command $commands {
    if {![regexp {^set_max_delay\s} $command] || [string first " -to " $command] >= 0} { continue }
    set matched 1
    foreach port $reset_ports {
      if {[string first "get_ports \{$port\}" $command] < 0} { set matched 0 }
    }
    if {$matched && [regexp {([0-9.]+)\s*$} $command -> bound]} { return $bound }
  }
  stop "the constraints bound no reset release with set_max_delay"
}

proc clock_periods {commands} {
  set periods {}
  foreach command $commands {
    if {[regexp {^create_clock\s+-name\s+(\S+)\s+-period\s+([0-9.]+)} $command -> name period]} {
      dict set periods $name $period
    }
  }
  if {[dict size $periods] == 0} { stop "the constraints create no clock" }
  return $periods
}
