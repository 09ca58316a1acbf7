# ============================================================================
# path_classes.tcl : setup and hold slack by path class
# ============================================================================

set_thread_count 4

proc fail {message} {
  puts "PATH CLASSES FAIL $message"
  exit 1
}

foreach name {PATH_CLASSES_RUN PATH_CLASSES_CORNER PATH_CLASSES_SDC CELL_LIB SRAM_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

set run    $::env(PATH_CLASSES_RUN)
set corner $::env(PATH_CLASSES_CORNER)
set inputs [list $run/layout/final.odb $run/parasitics/$corner.spef $::env(PATH_CLASSES_SDC) \
                 $::env(CELL_LIB) $::env(SRAM_LIB)]
foreach file $inputs {
  if {![file isfile $file]} {
    fail "$file names no file"
  }
}
lassign $inputs database spef mode_sdc

# ============================================================================
# Path classes
# ============================================================================

# Each endpoint falls in the first class that its worst path matches, or in
# other when none does. The keys are the check role, a crossing between clocks, and patterns on the
# startpoint, the endpoint or either one.
set classes {
  crossing            {crossing 1}
  reset_pin           {start {^rst_(core|reg)_n$}}
  recovery_removal    {role {^(recovery|removal)$}}
  stave_input         {start {^stave_t(valid|data|user)}}
  stave_tready        {end {^stave_tready$}}
  beam_tready         {start {^beam_tready$}}
  beam_output         {end {^beam_t(valid|data|user|last)}}
  register_port       {either {^reg_(req|we|addr|wdata|ack|rdata)}}
  scan_port           {either {^scan_(in|out)\[}}
  scan_chain          {end {/SC[DE]$}}
  sram_read           {start {\.u_macro/}}
  sram_input          {end {\.u_macro/}}
  lane_word           {end {u_lane\.word_q\[}}
  reload_fanout       {end {u_lane\.(reload|last|valid)_q\$}}
  lane_start_values   {end {u_lane\.(phase|step|curv)_start\[}}
  lane_phase          {end {u_lane\.(phase|step|curv)\[}}
  lane_sine           {end {u_lane\.(sin|cos)_q\[}}
  lane_product        {end {u_lane\.product_(ic|qs|is|qc)\[}}
  lane_rotation_sum   {end {u_lane\.rotated_[iq]\[}}
  lane_accumulator    {end {u_lane\.accumulator_[iq]\[}}
  lane_result         {end {u_lane\.result\[}}
  fir_product         {end {u_fir\.product_[iq]\[}}
  fir_branch_sum      {end {u_fir\.branch_[iq]\[}}
  fft_twiddle_product {end {u_twiddle\.product_(ir|qi|ii|qr)\[}}
  fft_twiddle_sum     {end {u_twiddle\.out_[iq]\[}}
  fft_butterfly       {end {u_fft\.u_stage_[a-d]\.}}
  seq_multiplier      {end {u_focus_sequencer\.product\[}}
  seq_u_adder         {end {u_focus_sequencer\.beam_u(_base)?\[}}
  seq_product_readers {end {u_focus_sequencer\.(gk|gk_times_961|gk_times_minus_15|start_phase|start_step|start_curv)\[}}
  eco_provision       {end {u_focus_sequencer\.(ping_seen|crossing_seen|curv_(first|current|above)_work|spacing_work|carrier_work|multiplier_x)[\[$]}}
  seq_range           {end {u_focus_sequencer\.(count|zone)\[}}
  recombiner_sum      {end {u_recombiner\.sum_[iq]\[}}
}

proc bare {name} {
  return [string map {\\ {}} $name]
}

proc classify {role start end start_clock end_clock} {
  foreach {class rule} $::classes {
    set matched 1
    dict for {key pattern} $rule {
      switch $key {
        crossing {
          set matched [expr {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock}]
        }
        role   { set matched [regexp $pattern $role] }
        start  { set matched [regexp $pattern $start] }
        end    { set matched [regexp $pattern $end] }
        either { set matched [expr {[regexp $pattern $start] || [regexp $pattern $end]}] }
      }
      if {!$matched} { break }
    }
    if {$matched} { return $class }
  }
  return other
}

# ============================================================================
# Design at one corner
# ============================================================================

# Loaded as sign-off loads it: the SDC sourced from the project's root after
# the clock tree, then propagated clocks, on-chip variation, recovery and
# removal checks and clock gating checks.
foreach library [list $::env(CELL_LIB) $::env(SRAM_LIB)] {
  if {[catch {read_liberty $library} message]} {
    fail "cannot read $library: $message"
  }
}
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
if {[catch {read_spef $spef} message]} {
  fail "cannot read $spef: $message"
}

set ::clock_tree_built 1
if {[catch {source $mode_sdc} message]} {
  fail "cannot source $mode_sdc: $message"
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set mode [file rootname [file tail $mode_sdc]]
puts "Run $run, mode $mode, corner $corner"

# ============================================================================
# Worst path of every endpoint
# ============================================================================

proc clock_name {clock} {
  if {$clock in {NULL {}}} { return "" }
  return [get_full_name $clock]
}

# One entry per endpoint pin, its worst path over all path groups. The
# timer frees its paths at the next search, so only names and pins are kept.
proc endpoints {side} {
  set found [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
  if {[llength $found] == 0} {
    fail "no $side path in the design"
  }
  set worst [dict create]
  foreach path $found {
    set end [bare [get_full_name [get_property $path endpoint]]]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      fail "no slack on the $side path to $end"
    }
    if {[dict exists $worst $end] && [lindex [dict get $worst $end] 0] <= $slack} { continue }
    set start_pin [get_property $path startpoint]
    set start [bare [get_full_name $start_pin]]
    set start_clock [clock_name [get_property $path startpoint_clock]]
    set end_clock   [clock_name [get_property $path endpoint_clock]]
    set class [classify [$path check_role] $start $end $start_clock $end_clock]
    dict set worst $end [list $slack $class $start $start_pin [get_property $path endpoint]]
  }
  return $worst
}

set setup_ends [endpoints max]
set hold_ends  [endpoints min]

# ============================================================================
# Figures by class
# ============================================================================

set class_names [concat [dict keys $classes] other]
foreach class $class_names {
  foreach key {setup_fail setup_tns hold_fail timed} {
    set figure($class,$key) 0
  }
  set figure($class,setup) inf
  set figure($class,hold)  inf
  set figure($class,start) ""
}

set total_fail 0
set total_tns  0.0
set total_wns  inf
dict for {end entry} $setup_ends {
  lassign $entry slack class start start_pin end_pin
  incr figure($class,timed)
  if {$slack < $figure($class,setup)} {
    set figure($class,setup)     $slack
    set figure($class,start)     $start
    set figure($class,end)       $end
    set figure($class,start_pin) $start_pin
    set figure($class,end_pin)   $end_pin
  }
  set total_wns [expr {min($total_wns, $slack)}]
  if {$slack < 0} {
    incr figure($class,setup_fail)
    set figure($class,setup_tns) [expr {$figure($class,setup_tns) + $slack}]
    incr total_fail
    set total_tns [expr {$total_tns + $slack}]
  }
}

set hold_fail 0
dict for {end entry} $hold_ends {
  lassign $entry slack class
  incr figure($class,timed)
  set figure($class,hold) [expr {min($figure($class,hold), $slack)}]
  if {$slack < 0} {
    incr figure($class,hold_fail)
    incr hold_fail
  }
}

# A class that no timed path matches is a pattern that has gone stale.
foreach class [dict keys $classes] {
  if {$figure($class,timed) == 0} {
    fail "class $class matches no timed endpoint in the design"
  }
}

# The classes must add up to the timer's own totals.
set timer_wns [expr {1e9 * [sta::worst_slack_cmd max]}]
set timer_tns [expr {1e9 * [sta::total_negative_slack_cmd max]}]
if {abs($timer_wns - $total_wns) > 0.001 || abs($timer_tns - $total_tns) > 0.01} {
  fail [format "classes do not add up: WNS %.3f TNS %.3f, the timer %.3f %.3f" $total_wns $total_tns $timer_wns $timer_tns]
}

# ============================================================================
# Shape of each class's worst setup path
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc location {pin} {
  if {[$pin is_top_level_port]} {
    set term [$::block findBTerm [get_full_name $pin]]
    if {$term eq "NULL"} { return {} }
    set box [$term getBBox]
  } else {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc fanout {pin} {
  set net [$pin net]
  if {$net eq "NULL"} { return 0 }
  set loads 0
  set iterator [$net pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && [sta::pin_direction $other] ne "output"} { incr loads }
  }
  $iterator finish
  return $loads
}

# Cells, full adders entered on the carry (ripple) or on A and B (tree
# levels), buffers, the largest fanout and the distances on the layout
proc shape {path} {
  set points [get_property $path points]
  set cells 0
  set adders 0
  set carries 0
  set buffers 0
  set widest 0
  set travel 0.0
  set last {}
  set first_arrival [get_property [lindex $points 0] arrival]
  set end_arrival   [get_property [lindex $points end] arrival]
  foreach point $points {
    set pin [get_property $point pin]
    set here [location $pin]
    if {[llength $here] && [llength $last]} {
      set travel [expr {$travel + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
    }
    if {[llength $here]} { set last $here }
    if {[$pin is_top_level_port]} {
      set widest [expr {max($widest, [fanout $pin])}]
      continue
    }
    set master [get_property [$pin instance] ref_name]
    set port [get_property $pin lib_pin_name]
    if {[sta::pin_direction $pin] eq "output"} {
      incr cells
      set widest [expr {max($widest, [fanout $pin])}]
      if {[regexp {__(buf|clkbuf|dlygate)} $master]} { incr buffers }
    } elseif {[regexp {__fa_} $master]} {
      incr adders
      if {$port eq "CIN"} { incr carries }
    }
  }
  set start [location [get_property [lindex $points 0] pin]]
  set end   [location [get_property [lindex $points end] pin]]
  set span 0.0
  if {[llength $start] && [llength $end]} {
    set span [expr {abs([lindex $start 0] - [lindex $end 0]) + abs([lindex $start 1] - [lindex $end 1])}]
  }
  return [list $cells $adders $carries $buffers $widest [expr {$end_arrival - $first_arrival}] $span $travel]
}

# ============================================================================
# Report
# ============================================================================

proc slack_text {value} {
  if {$value == inf} { return "-" }
  return [format %.3f $value]
}

puts ""
puts [format "%-14s%-20s %6s %10s %8s %8s %5s  %s" "" class failing "TNS ns" setup hold "hold<0" "worst setup path"]
foreach class $class_names {
  set route "-"
  if {$figure($class,start) ne ""} {
    set route "$figure($class,start) -> $figure($class,end)"
  }
  puts [format "path_classes: %-20s %6d %10.3f %8s %8s %5d  %s" $class $figure($class,setup_fail) \
    $figure($class,setup_tns) [slack_text $figure($class,setup)] [slack_text $figure($class,hold)] \
    $figure($class,hold_fail) $route]
}
puts [format "path_classes: total failing %d of %d endpoints, WNS %.3f ns, TNS %.3f ns, hold failing %d, worst hold %.3f ns" \
  $total_fail [dict size $setup_ends] $total_wns $total_tns $hold_fail [expr {1e9 * [sta::worst_slack_cmd min]}]]

# ============================================================================
# Worst path of each class
# ============================================================================

# The worst path is found again from its two pins, for its shape and, when
# a file is given, its full report.
proc path_options {class} {
  set start_pin $::figure($class,start_pin)
  set through [expr {[$start_pin is_top_level_port] ? "-from" : "-through"}]
  return [list -path_delay max $through $start_pin -to $::figure($class,end_pin)]
}

set paths_report ""
if {[info exists ::env(PATH_CLASSES_PATHS)] && $::env(PATH_CLASSES_PATHS) ne ""} {
  set paths_report [open $::env(PATH_CLASSES_PATHS) w]
}

puts ""
puts [format "%-12s%-20s %5s %5s %6s %5s %6s %8s %8s %8s" "" class cells fa carry bufs fanout "Q-D ns" "span um" "wire um"]
foreach class $class_names {
  if {$figure($class,start) eq ""} { continue }
  set found [find_timing_paths {*}[path_options $class] -group_path_count 1]
  if {[llength $found] == 0} {
    fail "the worst path of class $class cannot be found again"
  }
  lassign [shape [lindex $found 0]] cells adders carries buffers widest delay span travel
  puts [format "path_shape: %-20s %5d %5d %6d %5d %6d %8.3f %8.0f %8.0f" $class $cells $adders $carries \
    $buffers $widest $delay $span $travel]
  if {$paths_report ne ""} {
    puts $paths_report "=== $class"
    sta::redirect_string_begin
    report_checks {*}[path_options $class] -format full_clock_expanded -fields {fanout cap slew} -digits 3
    puts $paths_report [sta::redirect_string_end]
  }
}
if {$paths_report ne ""} {
  close $paths_report
}

puts "PATH CLASSES DONE"
exit 0
