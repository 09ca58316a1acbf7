# ============================================================================
# check_liberty_arcs.tcl : timing model against the routed block
# ============================================================================

set_thread_count 4
source [file join [file dirname [info script]] check_liberty_common.tcl]

require_files {CHECK_DB CHECK_CELL_LIB CHECK_SRAM_LIB CHECK_SPEF CHECK_SDC CHECK_LIBERTY CHECK_FIGURES}
set reset_ports [expr {[info exists ::env(CHECK_RESET_PORTS)] ? $::env(CHECK_RESET_PORTS) : ""}]
set started [clock seconds]

set faults 0
proc fault {message} {
  incr ::faults
  puts "check_liberty_arcs: $message"
}

# An arc or a slew may be pessimistic by up to 20 ps against the block's own
# figure and optimistic by 1 ps of rounding, in ns.
set pessimism_limit 0.020
set optimism_limit  0.001

# A model can't carry clock reconvergence pessimism removal, so its pulse
# widths keep the spread of the early and late derates over the clock tree.
# They may be pessimistic by up to a tenth of the longest insertion delay.
set pulse_derate_spread 0.10

# Pin capacitances agree to 0.01 fF, in pF, and the limits at the ports to
# 1 ps of slew and 0.1 fF of load, either way beyond which the chip is given
# less or more than the block allows.
set capacitance_tolerance 1e-5
set slew_limit_tolerance  0.001
set load_limit_tolerance  1e-4

# ============================================================================
# Model figures
# ============================================================================

set model_line ""
set ports {}
set model_periods {}
set passes {}
set model_figures {}
set supplies {}
foreach line [split [read_text $::env(CHECK_FIGURES)] "\n"] {
  if {$line eq ""} { continue }
  switch -- [lindex $line 0] {
    model  { set model_line $line }
    port   { dict set ports [lindex $line 1] [lrange $line 2 end] }
    period { dict set model_periods [lindex $line 1] [lindex $line 2] }
    supply { lappend supplies [lindex $line 1] }
    item {
      lassign $line what pass item figure
      dict lappend passes $pass $item
      dict set model_figures [dict get $item id] $figure
    }
    default { stop "cannot read figure line '$line'" }
  }
}
if {$model_line eq "" || [dict size $ports] == 0 || [dict size $passes] == 0} {
  stop "the model figures are incomplete"
}
lassign $model_line what cell pin_count arc_count table_count item_count pass_count model_seconds

# ----------------------------------------------------------------------------
# Corner of the model
# ----------------------------------------------------------------------------
proc header_value {text name} {
  if {![regexp "\\m$name\\s*:\\s*(\[-0-9.\]+)" $text -> value]} {
    stop "no $name in the library header"
  }
  return $value
}
set model_header [string range [read_text $::env(CHECK_LIBERTY)] 0 20000]
set cell_header  [string range [read_text $::env(CHECK_CELL_LIB)] 0 20000]
foreach name {nom_temperature nom_voltage} {
  set expected [header_value $cell_header $name]
  set found    [header_value $model_header $name]
  if {abs($expected - $found) > 1e-6} {
    fault "$name is $found in the model and $expected in the cell library"
  }
}
set corner_text "[header_value $model_header nom_temperature] C, [header_value $model_header nom_voltage] V"

# ============================================================================
# Block at the same corner
# ============================================================================

read_liberty $::env(CHECK_CELL_LIB)
read_liberty $::env(CHECK_SRAM_LIB)
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)

# Port delays are set for each item, so the written ones are left out.
set commands [sdc_commands $::env(CHECK_SDC)]
set kept [lmap command $commands { expr {[regexp {^set_(input|output)_delay } $command] ? [continue] : $command} }]
set sdc_channel [file tempfile sdc_path check_liberty_arcs.sdc]
puts $sdc_channel [join $kept "\n"]
close $sdc_channel
read_sdc $sdc_path
file delete $sdc_path

set periods [clock_periods $commands]
set bound   [reset_bound $commands $reset_ports]
set derates [lmap command $commands { expr {[regexp {^set_timing_derate } $command] ? $command : [continue]} }]

# Block ports against model pins
set block_ports {}
foreach port [get_ports *] {
  dict set block_ports [get_full_name $port] [get_property $port direction]
}
dict for {name direction} $block_ports {
  if {[lsearch -exact $supplies $name] >= 0} { continue }
  if {![dict exists $ports $name]} {
    fault "$name is a port of the block and no pin of the model"
  } elseif {[lindex [dict get $ports $name] 0] ne $direction} {
    fault "$name is an $direction of the block and an [lindex [dict get $ports $name] 0] of the model"
  }
}
dict for {name fields} $ports {
  if {![dict exists $block_ports $name]} { fault "$name is a pin of the model and no port of the block" }
}

# ----------------------------------------------------------------------------
# Minimum period
# ----------------------------------------------------------------------------
# The minimum period holds the clock uncertainty, which no port arc does.
set compared 0
set worst {}
proc note {group pessimism} {
  foreach {key pick} {high max low min} {
    if {![dict exists $::worst "$group $key"]} {
      dict set ::worst "$group $key" $pessimism
    } else {
      dict set ::worst "$group $key" [tcl::mathfunc::$pick [dict get $::worst "$group $key"] $pessimism]
    }
  }
  dict incr ::worst "$group count"
}

proc compare {group label model_value block_value sign upper} {
  set pessimism [expr {$sign * ($model_value - $block_value)}]
  puts [format "%-44s %10.4f %10.4f %8.4f" $label $model_value $block_value $pessimism]
  note $group $pessimism
  incr ::compared
  if {$pessimism < -$::optimism_limit} {
    fault [format "%s: model %.4f is optimistic against the block's %.4f" $label $model_value $block_value]
  } elseif {$pessimism > $upper} {
    fault [format "%s: model %.4f is pessimistic by more than %.3f against the block's %.4f" \
      $label $model_value $upper $block_value]
  }
}

puts [format "%-44s %10s %10s %8s" "port, figure, edge, point" model block pessimism]
dict for {clock value} $model_periods {
  set block_value [sta::time_sta_ui [sta::find_clk_min_period [get_clocks $clock] 0]]
  compare period "$clock min_period" $value $block_value 1 $pessimism_limit
}
foreach clock [dict keys $periods] {
  if {![dict exists $model_periods $clock]} { fault "$clock has no minimum_period in the model" }
}

set_clock_uncertainty 0 [all_clocks]

# ============================================================================
# Arcs over their tables
# ============================================================================

dict for {name fields} $ports {
  lassign $fields direction arcs clocks
  if {$direction eq "output" && [llength $clocks] == 1} {
    set_output_delay 0 -clock [get_clocks $clocks] [get_ports $name]
  }
}

# Clock insertion is compared without the derates, which the chip can't
# apply to a model's clock tree paths either.
set latency_derates $derates

set block_figures [measure_passes $passes $periods $bound {}]

# Latest insertion, which bounds the pulse width tolerance
set longest_insertion 0.0
dict for {pass items} $passes {
  foreach item $items {
    if {[dict get $item kind] eq "latency_max" && [dict get $block_figures [dict get $item id]] ne ""} {
      set longest_insertion [expr {max($longest_insertion, [dict get $block_figures [dict get $item id]])}]
    }
  }
}
set pulse_limit [expr {$pulse_derate_spread * $longest_insertion}]

dict for {pass items} $passes {
  foreach item $items {
    set id [dict get $item id]
    set kind [dict get $item kind]
    set label "[dict get $item port] $kind [dict get $item edge] [dict get $item point]"
    set model_value [dict get $model_figures $id]
    set block_value [dict get $block_figures $id]
    if {$model_value eq ""} { fault "$label: the model gives the timer no figure"; continue }
    if {$block_value eq ""} { fault "$label: the block has no such path or check"; continue }
    set group [lindex [split $kind _] 0]
    set upper [expr {$kind eq "pulse" ? $pulse_limit : $pessimism_limit}]
    compare $group $label $model_value $block_value [dict get $item sign] $upper
  }
}

# ============================================================================
# Paths that the model has no arc for
# ============================================================================

# Every port is delayed on the clocks that the mode's constraints give it,
# or on none. A path to or from the same clock needs an arc, one across the
# clocks or to an inner pin is listed, because only a set_max_delay bound
# times it.
set delay_clocks {}
foreach command $commands {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{([^\}]+)\}\]} \
        $command -> direction clock port]} {
    dict set delay_clocks $port $clock 1
  }
}

set uncovered 0
dict for {name fields} $ports {
  lassign $fields direction arcs clocks
  if {[llength [get_clocks -quiet $name]] > 0} { continue }
  set port [get_ports $name]
  set own [expr {[dict exists $delay_clocks $name] ? [dict keys [dict get $delay_clocks $name]] : {none}}]
  foreach clock $own {
    if {$direction eq "input"} {
      if {[dict exists $applied "delay $name"]} {
        unset_input_delay -clock [get_clocks [dict get $applied "delay $name"]] $port
        dict unset applied "delay $name"
      }
      if {$clock ne "none"} { apply_conditions [dict create "delay $name" $clock] }
      set paths [find_timing_paths -path_delay min_max -from $port -group_path_count 100 -endpoint_path_count 1]
      set ends endpoint_clock
    } else {
      if {[llength $clocks] == 1} { unset_output_delay -clock [get_clocks $clocks] $port }
      if {$clock ne "none"} { set_output_delay 0 -clock [get_clocks $clock] $port }
      set paths [find_timing_paths -path_delay min_max -to $port -group_path_count 100 -endpoint_path_count 1]
      set ends startpoint_clock
    }
    set others {}
    foreach path $paths {
      set other [get_property $path $ends]
      dict set others [expr {$other eq "" ? "none" : [get_name $other]}] 1
    }
    foreach other [dict keys $others] {
      set bounded [expr {$other eq "none" || ($clock ne "none" && $other ne $clock)
                         || ($clock eq "none" && [lsearch -exact $clocks $other] < 0)}]
      if {!$bounded} {
        if {[lsearch -exact $clocks $other] < 0} {
          fault "$name: the block times paths with $other, the model has no arc"
        }
        continue
      }
      puts [format "check_liberty_arcs: not in the model: %s %s, %s %s, under a set_max_delay bound" $name \
        [expr {$clock eq "none" ? "without a delay" : "delayed on $clock"}] \
        [expr {$direction eq "input" ? "to" : "from"}] [expr {$other eq "none" ? "an unclocked pin" : $other}]]
      incr uncovered
    }
  }
  if {$direction eq "output"} {
    foreach clock $own { if {$clock ne "none"} { unset_output_delay -clock [get_clocks $clock] $port } }
    if {[llength $clocks] == 1} { set_output_delay 0 -clock [get_clocks $clocks] $port }
  }
}

# ============================================================================
# Pin capacitances and limits
# ============================================================================

# The block's figure is the capacitance of what the port's net reaches,
# wire included, with nothing outside.
set inputs  [lmap {name fields} $ports { expr {[lindex $fields 0] eq "input" ? $name : [continue]} }]
set outputs [lmap {name fields} $ports { expr {[lindex $fields 0] eq "output" ? $name : [continue]} }]
set_input_transition 0 [get_ports $inputs]
set_load 0 [get_ports $outputs]

set capacitance_worst 0.0
set scene [sta::cmd_scene]
dict for {name fields} $ports {
  lassign $fields direction arcs clocks rise fall limit
  set net [get_nets -quiet -of_objects [get_ports $name]]
  if {[llength $net] != 1} { fault "$name has no net in the block"; continue }
  set low  [expr {[sta::Net_capacitance $net $scene min] * 1e12}]
  set high [expr {[sta::Net_capacitance $net $scene max] * 1e12}]
  foreach model_value [list [expr {min($rise, $fall)}] [expr {max($rise, $fall)}]] block_value [list $low $high] {
    set difference [expr {$model_value - $block_value}]
    if {abs($difference) > abs($capacitance_worst)} { set capacitance_worst $difference }
    if {abs($difference) > $capacitance_tolerance} {
      fault [format "%s: pin capacitance %.6f pF in the model, %.6f pF in the block" $name $model_value $block_value]
    }
  }
}

# The load limit is compared twice: with the slew limits, which bind first
# on every output, and alone.
set block_slew_limits     [port_limits $inputs slew 2.0 -max_slew]
set block_load_limits     [port_limits $outputs load 0.5 {-max_slew -max_capacitance}]
set block_capacity_limits [port_limits $outputs load 0.5 -max_capacitance]
set chip_limits {}
foreach {setting limits field tolerance unit} [list \
    slew     $block_slew_limits     end-1 $slew_limit_tolerance ns \
    load     $block_load_limits     end-1 $load_limit_tolerance pF \
    capacity $block_capacity_limits end   $load_limit_tolerance pF] {
  dict for {name block_value} $limits {
    set model_value [lindex [dict get $ports $name] $field]
    if {[llength [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $name]]]] == 0} {
      puts [format "check_liberty_arcs: %s reaches no cell, its %s limit of %.5f %s in the model is not compared" \
        $name $setting $model_value $unit]
      continue
    }
    set difference [expr {$model_value - $block_value}]
    note "${setting}_limit" [expr {-$difference}]
    if {![dict exists $chip_limits "$setting low"] || $model_value < [dict get $chip_limits "$setting low"]} {
      dict set chip_limits "$setting low" $model_value
      dict set chip_limits "$setting port" $name
    }
    if {abs($difference) > $tolerance} {
      fault [format "%s: the model allows %s of %.5f %s, the block %.5f %s" $name \
        [dict get {slew "an input slew" load "a load" capacity "by max_capacitance alone a load"} $setting] \
        $model_value $unit $block_value $unit]
    }
  }
}

# ============================================================================
# Verdict
# ============================================================================

foreach group {setup hold reset late early slew pulse latency period slew_limit load_limit capacity_limit} {
  if {![dict exists $worst "$group count"]} { continue }
  puts [format "check_liberty_arcs: %-14s %5d points, pessimism %+.4f to %+.4f" $group \
    [dict get $worst "$group count"] [dict get $worst "$group low"] [dict get $worst "$group high"]]
}
puts [format "check_liberty_arcs: pin capacitance, largest difference %+.6f pF over %d pins" \
  $capacitance_worst [dict size $ports]]
puts [format "check_liberty_arcs: the chip gets input slews up to %.4f ns (%s) and loads up to %.4f pF (%s),\
 %.4f pF (%s) by the capacitance limit alone" \
  [dict get $chip_limits "slew low"] [dict get $chip_limits "slew port"] \
  [dict get $chip_limits "load low"] [dict get $chip_limits "load port"] \
  [dict get $chip_limits "capacity low"] [dict get $chip_limits "capacity port"]]
puts "check_liberty_arcs: $uncovered port and clock pairs timed only under a set_max_delay bound"
puts "check_liberty_arcs: $pin_count pins, $arc_count arcs, $table_count tables, $compared points compared at $corner_text\
 in $pass_count passes, $model_seconds s for the model and [expr {[clock seconds] - $started}] s for the block"
if {$faults > 0} {
  puts "CHECK_LIBERTY_ARCS FAIL: $faults differences"
  exit 1
}
puts "CHECK_LIBERTY_ARCS PASS"
