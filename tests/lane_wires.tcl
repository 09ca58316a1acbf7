# ============================================================================
# lane_wires.tcl : broadcast and reload wires to every lane
# ============================================================================

set_thread_count 4

proc fail {message} {
  puts "LANE WIRES FAIL $message"
  exit 1
}

foreach name {LANE_WIRES_RUN LANE_WIRES_CORNER LANE_WIRES_SDC CELL_LIB SRAM_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

set run    $::env(LANE_WIRES_RUN)
set corner $::env(LANE_WIRES_CORNER)
set inputs [list $run/layout/final.odb $run/parasitics/$corner.spef $::env(LANE_WIRES_SDC) \
                 $::env(CELL_LIB) $::env(SRAM_LIB)]
foreach file $inputs {
  if {![file isfile $file]} {
    fail "$file names no file"
  }
}
lassign $inputs database spef mode_sdc

# ============================================================================
# Signal groups
# ============================================================================

# Source and destination registers by name, with the synthesis suffix
# removed. LANE stands for the lane index. A shared group has one source
# register per bit for all lanes, an own group one per lane.
set groups {
  snapshot_word {shared {^u_snapshot_buffer\.snap_word\[\d+\]$}
                        {^u_rotation_array\.gen_lane\[LANE\]\.u_lane\.word_q\[\d+\]$}}
  reload        {shared {^u_focus_sequencer\.lane_reload$}
                        {^u_rotation_array\.gen_lane\[LANE\]\.u_lane\.reload_q$}}
  last          {shared {^u_focus_sequencer\.lane_last$}
                        {^u_rotation_array\.gen_lane\[LANE\]\.u_lane\.last_q$}}
  start_values  {shared {^u_focus_sequencer\.start_(phase|step|curv)\[\d+\]$}
                        {^u_rotation_array\.gen_lane\[LANE\]\.u_lane\.(phase|step|curv)_start\[\d+\]$}}
  valid         {own    {^u_focus_sequencer\.lane_valid\[LANE\]$}
                        {^u_rotation_array\.gen_lane\[LANE\]\.u_lane\.valid_q$}}
  use           {own    {^u_focus_sequencer\.lane_use\[LANE\]$}
                        {^u_rotation_array\.gen_lane\[LANE\]\.clock_enable$}}
  start_load    {own    {^u_focus_sequencer\.start_load\[LANE\]$}
                        {^u_rotation_array\.gen_lane\[LANE\]\.u_lane\.(phase|step|curv)_start\[\d+\]$}}
}

proc bare {name} {
  return [string map {\\ {}} $name]
}

# ============================================================================
# Design at one corner
# ============================================================================

# Loaded as sign-off loads it: the SDC sourced from the project's root after
# the clock tree, then propagated clocks and on-chip variation.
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

set mode [file rootname [file tail $mode_sdc]]
puts "Run $run, mode $mode, corner $corner"

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Registers by name
# ============================================================================

# Every cell with a clock pin and a D pin, keyed by its RTL register name
foreach cell [get_cells *] {
  set clock_pin [$cell find_pin CLK]
  set data_pin  [$cell find_pin D]
  if {$clock_pin eq "NULL" || $data_pin eq "NULL"} { continue }
  regsub {\$_[A-Z0-9_]+$} [bare [get_full_name $cell]] {} name
  set register($name) [list $cell $clock_pin $data_pin]
}

set lanes {}
foreach name [array names register] {
  if {[regexp {^u_rotation_array\.gen_lane\[(\d+)\]\.u_lane\.} $name -> lane] && $lane ni $lanes} {
    lappend lanes $lane
  }
}
set lanes [lsort -integer $lanes]
if {[llength $lanes] == 0} {
  fail "no lane register in the design"
}

proc registers {pattern} {
  set found {}
  foreach name [lsort -dictionary [array names ::register -regexp $pattern]] {
    lappend found $name
  }
  return $found
}

# ============================================================================
# Figures of one path
# ============================================================================

# Routed length of a net in um, summed over the segments of its wire
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "net [$net getName] has no routed wire"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set total 0
  set last {}
  while {1} {
    set code [$decoder next]
    switch $code {
      0 - 1 - 2 - 3 { set last {} }
      4 - 5 {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $last]} {
          set total [expr {$total + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        }
        set last $point
      }
      12 { break }
    }
  }
  return [expr {double($total) / $::dbu}]
}

proc center {cell} {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Slack, clock-to-D delay, slew at D, buffers, other cells, routed length
# of every net on the path, and the distance between the two registers
proc figures {path source_cell sink_cell} {
  set points [get_property $path points]
  set end_pin [get_property [lindex $points end] pin]
  set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  set buffers 0
  set cells -1
  set wire 0.0
  foreach point $points {
    set pin [get_property $point pin]
    if {[sta::pin_direction $pin] ne "output"} { continue }
    if {[regexp {__(buf|clkbuf|dlygate)} [get_property [$pin instance] ref_name]]} {
      incr buffers
    } else {
      incr cells
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set wire [expr {$wire + [wire_length $net]}]
  }
  lassign [center $source_cell] x0 y0
  lassign [center $sink_cell] x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  return [list [get_property $path slack] $delay [get_property $end_pin slew_max] $buffers $cells $wire $distance]
}

# ============================================================================
# Worst bit of every group and lane
# ============================================================================

puts ""
puts [format "%-12s%-14s %4s %6s  %-22s %8s %8s %8s %4s %5s %8s %8s" "lane_wires:" group lane bits "worst bit" \
  "slack" "Q-D ns" "slew ns" bufs cells "wire um" "dist um"]

foreach {group rule} $groups {
  lassign $rule kind source_pattern sink_pattern
  set summary($group) {}
  foreach lane $lanes {
    set sources [registers [string map [list LANE $lane] $source_pattern]]
    set sinks   [registers [string map [list LANE $lane] $sink_pattern]]
    if {[llength $sources] == 0} {
      fail "group $group lane $lane: no register matches $source_pattern"
    }
    if {[llength $sinks] == 0} {
      fail "group $group lane $lane: no register matches $sink_pattern"
    }
    set clock_pins {}
    foreach name $sources {
      lappend clock_pins [lindex $register($name) 1]
    }

    set worst {}
    foreach sink $sinks {
      lassign $register($sink) sink_cell sink_clock data_pin
      set found [find_timing_paths -from $clock_pins -to $data_pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
      if {[llength $found] == 0} {
        fail "group $group lane $lane: no timed path from its sources to $sink"
      }
      set path [lindex $found 0]
      set source_cell [[get_property [lindex [get_property $path points] 0] pin] instance]
      set entry [figures $path $source_cell $sink_cell]
      if {![string is double -strict [lindex $entry 0]]} {
        fail "group $group lane $lane: no slack on the path to $sink"
      }
      if {[llength $worst] == 0 || [lindex $entry 0] < [lindex $worst 0]} {
        set worst [concat $entry [list $sink]]
      }
    }

    lassign $worst slack delay slew buffers cells wire distance sink
    regsub {^u_rotation_array\.gen_lane\[\d+\]\.(u_lane\.)?} $sink {} bit
    puts [format "lane_wires: %-14s %4d %6d  %-22s %8.3f %8.3f %8.3f %4d %5d %8.0f %8.0f" $group $lane \
      [llength $sinks] $bit $slack $delay $slew $buffers $cells $wire $distance]
    lappend summary($group) [list $lane $slack $delay $slew $buffers $wire $distance]
  }
}

# ============================================================================
# Summary
# ============================================================================

# For each group, the worst lane against the nearest one, which shows what
# the length of the strip costs.
puts ""
puts [format "%-12s%-14s %10s %8s %10s %10s %10s %8s" "lane_wires:" group "worst lane" "slack" "nearest" "slack" "difference" "max bufs"]
foreach {group rule} $groups {
  set by_slack    [lsort -real -index 1 $summary($group)]
  set by_distance [lsort -real -index 6 $summary($group)]
  lassign [lindex $by_slack 0] worst_lane worst_slack
  lassign [lindex $by_distance 0] near_lane near_slack
  set most_buffers [lindex [lsort -integer -index 4 $summary($group)] end 4]
  puts [format "lane_wires: %-14s %10d %8.3f %10d %10.3f %10.3f %8d" $group $worst_lane $worst_slack \
    $near_lane $near_slack [expr {$worst_slack - $near_slack}] $most_buffers]
}

puts "LANE WIRES DONE"
exit 0
