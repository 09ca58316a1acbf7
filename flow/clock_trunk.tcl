# ============================================================================
# clock_trunk.tcl : clk_core trunk, taps and leaf buffers
# ============================================================================

set trunk_clock  clk_core
set trunk_levels 3
set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set tree_buffer  sky130_fd_sc_hd__clkbuf_16
set leaf_size    20
set leaf_span    150.0
set rib_size     8
set rib_span     500.0

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
set core       [$block getCoreArea]
set core_left  [um [$core xMin]]
set core_width [expr {[um [$core xMax]] - $core_left}]
set centre_y   [um [expr {([$core yMin] + [$core yMax]) / 2}]]

set clock_port [$block findBTerm $trunk_clock]
set clock_net  [$clock_port getNet]
set port_box   [$clock_port getBBox]
set port_x     [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y     [um [$port_box yMin]]

set tap_count [expr {1 << $trunk_levels}]
set tap_pitch [expr {$core_width / $tap_count}]

proc tap_of {x} {
  set index [expr {int(floor(($x - $::core_left) / $::tap_pitch))}]
  return [expr {min(max($index, 0), $::tap_count - 1)}]
}

proc node_x {level node} {
  return [expr {$::core_left + ($node + 0.5) * $::core_width / (1 << $level)}]
}

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------
set clock_cells {}
set clock_nets  {}
set below       [dict create]

proc add_buffer {name master x y} {
  set cell [$::db findMaster $master]
  set inst [odb::dbInst_create $::block $cell $name]
  $inst setLocation [dbu [expr {$x - [um [$cell getWidth]] / 2}]] [dbu [expr {$y - [um [$cell getHeight]] / 2}]]
  $inst setPlacementStatus PLACED
  lappend ::clock_cells $inst
  return $inst
}

proc add_net {name driver} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  $driver connect $net
  lappend ::clock_nets $net
  return $net
}

# The buffer drives the given load pins, which it is then known to be above.
proc drive {buffer iterms} {
  set net [add_net [$buffer getName]_net [$buffer findITerm X]]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  dict set ::below [$buffer getName] $iterms
  return $net
}

# Recursive bisection along the longer side, into clusters of at most limit
# items of the form {x y object} and at most span um across. The split
# follows the cluster count, so that the clusters come out nearly equal. A
# cluster of half the limit may span twice as far, because a leaf with one
# or two sinks is too fast to be slowed to its neighbours.
proc bisect {items limit span} {
  set count [llength $items]
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set across [expr {max($width, $height)}]
  if {$count < 2 || ($count <= $limit && $across <= $span)
      || ($count <= $limit / 2 && $across <= 2 * $span)} {
    return [list $items]
  }
  set axis   [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set parts  [expr {max(($count + $limit - 1) / $limit, 2)}]
  set first  [expr {$count * ($parts / 2) / $parts}]
  return [concat [bisect [lrange $sorted 0 [expr {$first - 1}]] $limit $span] \
                 [bisect [lrange $sorted $first end] $limit $span]]
}

# A buffer at the centroid of each cluster of load pins; returns the
# buffers' input pins with their places.
proc cluster_level {prefix loads limit span} {
  set inputs {}
  set index 0
  foreach cluster [bisect $loads $limit $span] {
    set x 0.0
    set y 0.0
    set pins {}
    foreach item $cluster {
      set x [expr {$x + [lindex $item 0] / [llength $cluster]}]
      set y [expr {$y + [lindex $item 1] / [llength $cluster]}]
      lappend pins [lindex $item 2]
    }
    set buffer [add_buffer ${prefix}_$index $::tree_buffer $x $y]
    drive $buffer $pins
    lappend inputs [list $x $y [$buffer findITerm A]]
    incr index
  }
  return $inputs
}

# ----------------------------------------------------------------------------
# Slots
# ----------------------------------------------------------------------------
# Every sink has the same number of cells above it. The slot is the clock
# gate of its sinks or, for ungated sinks, a buffer in its place, and below
# it come the slot's driver, the ribs and the leaves. Each gate moves to the
# tap nearest the middle of its sinks, and ungated sinks go to their nearest
# tap.
set slots {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match *dlclkp* [[$inst getMaster] getName]]} {
    set sinks {}
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$sink isInputSignal]} {
        lappend sinks [concat [pin_xy $sink] $sink]
      }
    }
    lappend slots [list $inst $sinks]
  } else {
    set xy [pin_xy $iterm]
    dict lappend ungated [tap_of [lindex $xy 0]] [concat $xy $iterm]
  }
}
dict for {tap sinks} $ungated {
  lappend slots [list {} $sinks]
}

# A slot whose sinks spread over more than wide_span hangs two trunk levels
# higher, and gets a level of chunk buffers, each over about one tap pitch.
set wide_span  [expr {1.5 * $tap_pitch}]
set hooks      [dict create]
set slot_heads [dict create]
set slot_drivers {}
set slot_index 0
foreach slot $slots {
  lassign $slot gate sinks
  set name clkslot_$slot_index
  set xs [lsort -real [lmap item $sinks {lindex $item 0}]]
  set tap  [tap_of [lindex $xs [expr {[llength $xs] / 2}]]]
  set x    [node_x $trunk_levels $tap]
  set wide [expr {[lindex $xs end] - [lindex $xs 0] > $wide_span}]

  set inputs [cluster_level ${name}_leaf $sinks $leaf_size $leaf_span]
  set inputs [cluster_level ${name}_rib $inputs $rib_size $rib_span]
  if {$wide} {
    set inputs [cluster_level ${name}_chunk $inputs $rib_size $tap_pitch]
  }
  set driver [add_buffer ${name}_drive $tree_buffer $x $centre_y]
  drive $driver [lmap item $inputs {lindex $item 2}]
  lappend slot_drivers $driver

  if {$gate eq {}} {
    set head [add_buffer ${name}_twin $tree_buffer $x $centre_y]
    drive $head [list [$driver findITerm A]]
    set input [$head findITerm A]
    dict set slot_heads $driver $head
  } else {
    set gated_net [[$gate findITerm GCLK] getNet]
    $gated_net setSigType CLOCK
    [$driver findITerm A] connect $gated_net
    $gate setLocation [dbu $x] [dbu $centre_y]
    $gate setPlacementStatus PLACED
    set input [$gate findITerm CLK]
    $input disconnect
    dict set slot_heads $driver $gate
  }
  if {$wide} {
    dict lappend hooks [expr {$trunk_levels - 2}],[expr {$tap / 4}] $input
  } else {
    dict lappend hooks $trunk_levels,$tap $input
  }
  incr slot_index
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# A binary tree along the strip's long axis. Each node has one buffer for
# each of its two branches, so that every path from the root to a tap has
# the same wire and cells. The last level's branches end at the taps.
proc hooked {key} {
  if {[dict exists $::hooks $key]} { return [dict get $::hooks $key] }
  return {}
}

for {set tap 0} {$tap < $tap_count} {incr tap} {
  set branch_inputs($trunk_levels,$tap) [hooked $trunk_levels,$tap]
}
for {set level [expr {$trunk_levels - 1}]} {$level >= 0} {incr level -1} {
  for {set node 0} {$node < (1 << $level)} {incr node} {
    set branch_inputs($level,$node) [hooked $level,$node]
    foreach side {0 1} {
      set child  [expr {2 * $node + $side}]
      set buffer [add_buffer clktrunk_${level}_$child $trunk_buffer [node_x $level $node] $centre_y]
      drive $buffer $branch_inputs([expr {$level + 1}],$child)
      lappend branch_inputs($level,$node) [$buffer findITerm A]
    }
  }
}

# The root buffer stands at the clock pin and drives the drop to the centre.
set root [add_buffer clktrunk_root $trunk_buffer $port_x [expr {$port_y - 10.0}]]
drive $root $branch_inputs(0,0)
[$root findITerm A] connect $clock_net

puts [format "clock_trunk: %d levels, %d taps %.1f um apart, %d slots, %d cells" \
  $trunk_levels $tap_count $tap_pitch [llength $slots] [llength $clock_cells]]

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# The balance is judged on routes, not on estimates from the placement,
# which put the trunk's west half, in the crowded channel between the SRAM
# columns, 0.16 ns earlier than extraction did and its east half 0.03 ns
# earlier. The layer cuts are those of the routing stage.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# Cells that a branch may take, fastest first at light load. The clock
# delay cells add 0.35 to 0.9 ns at ss where a clock buffer of any size adds
# about 0.2 ns into a single input, so a light branch can match a heavy one.
set balance_sizes {
  sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1
  sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2
}
set fastest_size      [lindex $balance_sizes 0]
set balance_tolerance 0.005
set branch_slew_limit 0.45
set pad_delay         0.2
set half_period [expr {[get_property [get_clocks $trunk_clock] period] / 2.0}]

# Parasitics for the balance come from global routes, or from a trial route
# extracted with the slow corner's rules as the routing stage does it. Global
# routes before the timing repair missed the extracted tree by up to 0.15 ns,
# because the repair's cells crowd the channel, so the last balance takes the
# trial route. Its wires are removed again, and the routing stage routes anew.
set trial_spef $::env(RESULTS_DIR)/4_cts_trial_slow.spef

proc route_estimate {routed} {
  clear_routes
  detailed_placement
  global_route
  if {!$routed} {
    estimate_parasitics -global_routing
    return
  }
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $::env(RESULTS_DIR)/4_cts_trial_drc.rpt
  define_process_corner -ext_model_index 0 slow
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
  write_spef $::trial_spef
  read_spef -corner slow $::trial_spef
}

proc clear_routes {} {
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Arrival at every sink below a cell of the tree. An SRAM clock pin counts at
# both edges, as in the clock bounds.
proc sink_times {name} {
  set times {}
  foreach iterm [dict get $::below $name] {
    set inst [$iterm getInst]
    if {[dict exists $::below [$inst getName]]} {
      lappend times {*}[sink_times [$inst getName]]
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    lappend times [get_property $pin arrival_max_rise]
    if {[$inst isBlock]} {
      lappend times [expr {[get_property $pin arrival_max_fall] - $::half_period}]
    }
  }
  return $times
}

proc midrange {cell} {
  set times [sink_times [$cell getName]]
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

proc load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  return $worst
}

# Each cell in turn takes the size that brings the branch nearest the
# target without passing it; returns the branch's time.
proc tune {branch cells target slew_limit} {
  set best_time [midrange $branch]
  foreach cell $cells {
    set best [[$cell getMaster] getName]
    foreach size $::balance_sizes {
      $cell swapMaster [$::db findMaster $size]
      set time [midrange $branch]
      if {$time <= $target + $::balance_tolerance && [load_slew $cell] <= $slew_limit
          && abs($time - $target) < abs($best_time - $target)} {
        set best      $size
        set best_time $time
      }
    }
    $cell swapMaster [$::db findMaster $best]
  }
  return $best_time
}

# Every branch of a group but the latest is tuned to the latest.
proc balance {groups slew_limit} {
  foreach group $groups {
    set times  [lmap cell $group {midrange $cell}]
    set target [tcl::mathfunc::max {*}$times]
    foreach cell $group time $times {
      if {$time < $target - $::balance_tolerance} {
        tune $cell [list $cell] $target $slew_limit
      }
    }
  }
}

proc branches {cell} {
  return [lmap iterm [dict get $::below [$cell getName]] {$iterm getInst}]
}

# Leaves under each rib, ribs under each chunk or driver, chunks under each
# driver
foreach driver $slot_drivers {
  foreach upper [branches $driver] {
    if {[string match *_chunk_* [$upper getName]]} {
      foreach rib [branches $upper] { lappend balance_groups(leaf) [branches $rib] }
      lappend balance_groups(rib) [branches $upper]
    } else {
      lappend balance_groups(leaf) [branches $upper]
    }
  }
  lappend balance_groups(upper) [branches $driver]
}

# The cells that tune a slot: its delay cells (the ungated slot's buffer and
# any pads), its driver, and below a driver of one load the single chain.
foreach driver $slot_drivers {
  set head [dict get $slot_heads $driver]
  dict set slot_delays $driver [expr {[string match *dlclkp* [[$head getMaster] getName]] ? {} : [list $head]}]
}

proc slot_cells {driver} {
  set cells [concat [dict get $::slot_delays $driver] [list $driver]]
  set cell $driver
  while {[llength [dict get $::below [$cell getName]]] == 1} {
    set cell [[lindex [dict get $::below [$cell getName]] 0] getInst]
    if {![dict exists $::below [$cell getName]]} { break }
    lappend cells $cell
  }
  return $cells
}

# A pad goes between the slot's last delay cell and its driver.
proc add_pad {driver} {
  set index [llength [dict get $::slot_delays $driver]]
  set pad  [add_buffer [$driver getName]_pad_$index $::fastest_size {*}[pin_xy [$driver findITerm A]]]
  set feed [[$driver findITerm A] getNet]
  drive $pad [list [$driver findITerm A]]
  [$pad findITerm A] connect $feed
  dict lappend ::slot_delays $driver $pad
}

# Each level is balanced from the leaves up. The slots are then timed with
# their cells at the fastest size, and each is tuned to the latest. A pad of
# about pad_delay is added wherever it leaves the slot nearer the latest than
# its cells alone can bring it.
proc balance_clock_tree {routed} {
  keep_clock_tree unset_dont_touch
  route_estimate $routed
  set_propagated_clock [get_clocks $::trunk_clock]
  balance $::balance_groups(leaf) $::clock_slew_target
  balance $::balance_groups(rib) $::branch_slew_limit
  balance $::balance_groups(upper) $::branch_slew_limit

  set fastest {}
  foreach driver $::slot_drivers {
    set cells [slot_cells $driver]
    foreach cell $cells { $cell swapMaster [$::db findMaster $::fastest_size] }
    dict set fastest $driver [midrange $driver]
  }
  set target [tcl::mathfunc::max {*}[dict values $fastest]]
  set pads 0
  foreach driver $::slot_drivers {
    set time [tune $driver [slot_cells $driver] $target $::branch_slew_limit]
    while {[dict get $fastest $driver] + $::pad_delay - $target < $target - $time} {
      foreach cell [slot_cells $driver] { $cell swapMaster [$::db findMaster $::fastest_size] }
      add_pad $driver
      incr pads
      dict set fastest $driver [midrange $driver]
      set time [tune $driver [slot_cells $driver] $target $::branch_slew_limit]
    }
  }
  if {$pads > 0} {
    route_estimate $routed
    foreach driver $::slot_drivers {
      tune $driver [slot_cells $driver] $target $::branch_slew_limit
    }
  }
  puts "clock_trunk: slots balanced to [format %.3f $target] ns with $pads pad buffers"
  foreach driver $::slot_drivers {
    set times [sink_times [$driver getName]]
    puts [format "clock_trunk: %-16s %-52s %.3f to %.3f ns" [$driver getName] \
      [[dict get $::slot_heads $driver] getName] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  keep_clock_tree set_dont_touch
  clear_routes
}

# The tree's cells and nets, and the clock gates, are kept from repair, so
# that no later step upsets the balance.
proc keep_clock_tree {command} {
  foreach inst $::clock_cells {
    $command [get_cells [$inst getName]]
  }
  foreach net $::clock_nets {
    $command [get_nets [$net getName]]
  }
  foreach driver $::slot_drivers {
    $command [get_cells [[dict get $::slot_heads $driver] getName]]
  }
}

balance_clock_tree 0
