# ============================================================================
# eco_provision.tcl : room, slack and clock leaf for the ECO
# ============================================================================

# ============================================================================
# Provision groups
# ============================================================================

# Staging registers of the preparation step and the curvature load
set provision_groups {
  ping_seen crossing_seen curv_first_work curv_current_work curv_above_work
  spacing_work carrier_work multiplier_x
}

# The copy of BEAM_START is also the engine's running beam start. Its worst
# path is the u adder, which the ECO leaves alone, so it is only reported.
set reported_groups {beam_u_base}

# ============================================================================
# Inputs
# ============================================================================

set_thread_count 2

proc fail {message} {
  puts "ECO PROVISION FAIL $message"
  exit 1
}

foreach name {PROVISION_DB CELL_LIB_SLOW SRAM_LIB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "$name is not set or names no file"
  }
}

read_liberty $::env(CELL_LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_db $::env(PROVISION_DB)

# A placed database has no clock tree yet, so its clocks stay ideal and the
# clock leaf is judged on the routed base alone.
set placed [expr {![info exists ::env(PROVISION_SPEF)] || $::env(PROVISION_SPEF) eq ""}]
set ::clock_tree_built [expr {!$placed}]
read_sdc constraints/func100.sdc

set_wire_rc -signal -layer met2
set_wire_rc -clock  -layer met3
if {[info exists ::env(PROVISION_SPEF)] && $::env(PROVISION_SPEF) ne ""} {
  if {![file exists $::env(PROVISION_SPEF)]} {
    fail "PROVISION_SPEF names no file"
  }
  read_spef $::env(PROVISION_SPEF)
  set parasitics "extracted ($::env(PROVISION_SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
puts "Database: $::env(PROVISION_DB)"
puts "Parasitics: $parasitics. Slow corner with derates."

# ============================================================================
# Provision registers
# ============================================================================

# Flat register names keep the hierarchy, with escaped brackets in the database.
proc bare_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

set registers [dict create]
foreach inst [$block getInsts] {
  set name [bare_name $inst]
  if {[regexp {^u_focus_sequencer\.([a-z_]+)(\[[0-9]+\])?(\$.*)?$} $name -> group]
      && $group in [concat $provision_groups $reported_groups]} {
    dict lappend registers $group $inst
  }
}
foreach group [concat $provision_groups $reported_groups] {
  if {![dict exists $registers $group]} {
    fail "no register of group $group in u_focus_sequencer"
  }
}

# ============================================================================
# Density window
# ============================================================================

# The window is the bounding box of the provision registers, grown by the
# margin on every side and clipped to the core.
set window_margin_um 20.0
set x0 inf
set y0 inf
set x1 -inf
set y1 -inf
foreach group $provision_groups {
  foreach inst [dict get $registers $group] {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set margin [expr {round($window_margin_um * $dbu)}]
set core [$block getCoreArea]
set x0 [expr {max($x0 - $margin, [$core xMin])}]
set y0 [expr {max($y0 - $margin, [$core yMin])}]
set x1 [expr {min($x1 + $margin, [$core xMax])}]
set y1 [expr {min($y1 + $margin, [$core yMax])}]

proc overlap {box} {
  global x0 y0 x1 y1
  set width  [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
  set height [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
  if {$width <= 0 || $height <= 0} { return 0.0 }
  return [expr {double($width) * $height}]
}

# Free site area is the rows' area inside the window. Filler cells are free.
set site_area 0.0
foreach row [$block getRows] {
  set site_area [expr {$site_area + [overlap [$row getBBox]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} { continue }
  if {[$inst getPlacementStatus] eq "NONE"} { continue }
  set cell_area [expr {$cell_area + [overlap [$inst getBBox]]}]
}
if {$site_area <= 0} {
  fail "the density window holds no rows"
}
set density [expr {$cell_area / $site_area}]
set scale [expr {double($dbu) * $dbu}]

# ============================================================================
# Setup slack into the provision registers
# ============================================================================

set slack_rows {}
set worst_slack inf
set worst_group ""
foreach group [concat $provision_groups $reported_groups] {
  set pins {}
  foreach inst [dict get $registers $group] {
    set pin [get_pins -quiet "[$inst getName]/D"]
    if {[llength $pin] == 0} {
      fail "[bare_name $inst] has no D pin"
    }
    lappend pins $pin
  }
  set ends [find_timing_paths -to $pins -path_delay max -sort_by_slack -group_path_count 1]
  if {[llength $ends] == 0} {
    fail "no constrained setup path into group $group"
  }
  set end   [lindex $ends 0]
  set slack [get_property $end slack]
  if {![string is double -strict $slack] || $slack > 1e6} {
    fail "group $group has no setup check"
  }
  set from [get_full_name [get_property $end startpoint]]
  lappend slack_rows $group [llength $pins] $slack $from
  if {$group in $provision_groups && $slack < $worst_slack} {
    set worst_slack $slack
    set worst_group $group
  }
}

# ============================================================================
# Clock leaf for the new flop
# ============================================================================

# A leaf is a clock buffer whose output drives register clock pins only. It
# has spare fanout below the tree's cluster size. The candidate is the one
# with spare fanout nearest to ping_seen and crossing_seen, which the new
# flop will sit beside, among the leaves that clock provision registers.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

lassign [centre [lindex [dict get $registers ping_seen] 0]] ping_x ping_y
lassign [centre [lindex [dict get $registers crossing_seen] 0]] crossing_x crossing_y
set target_x [expr {($ping_x + $crossing_x) / 2.0}]
set target_y [expr {($ping_y + $crossing_y) / 2.0}]

# The leaf size is the trunk script's own, so that the check follows the tree
# that the flow builds.
set leaf_cluster_size ""
set trunk_script [open flow/clock_trunk.tcl]
foreach line [split [read $trunk_script] "\n"] {
  if {[regexp {^set leaf_size\s+([0-9]+)\s*$} $line -> size]} { set leaf_cluster_size $size }
}
close $trunk_script
if {$leaf_cluster_size eq ""} { fail "flow/clock_trunk.tcl sets no leaf_size" }
set leaves [dict create]
foreach group $provision_groups {
  foreach inst [dict get $registers $group] {
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      fail "[bare_name $inst] has no clock net"
    }
    set net [$clock_iterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^sky130_fd_sc_hd__clk(buf|inv)_} [[$driver getMaster] getName]]} {
      continue
    }
    set sinks 0
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $driver} { continue }
      set sink_master [[$iterm getInst] getMaster]
      if {![regexp {^sky130_fd_sc_hd__s?df} [$sink_master getName]]
          || [[$iterm getMTerm] getName] ni {CLK CLK_N}} {
        set leaf 0
      }
      incr sinks
    }
    if {$leaf} {
      dict set leaves [$driver getName] [list $driver $sinks]
    }
  }
}
set spare 0
set chosen ""
set chosen_distance inf
dict for {name entry} $leaves {
  lassign $entry driver sinks
  if {$sinks >= $leaf_cluster_size} { continue }
  incr spare
  lassign [centre $driver] leaf_x leaf_y
  set distance [expr {(abs($leaf_x - $target_x) + abs($leaf_y - $target_y)) / $dbu}]
  if {$distance < $chosen_distance} {
    set chosen          $entry
    set chosen_distance $distance
  }
}

# ============================================================================
# Figures
# ============================================================================

set density_limit  0.60
set slack_limit_ns 1.0

puts ""
puts [format "Density window: %.2f %.2f %.2f %.2f um (provision registers grown by %.1f um)" \
  [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
  [expr {$y1 / double($dbu)}] $window_margin_um]
puts [format "  cell area %.0f um2, free site area %.0f um2, density %.1f%% (limit below %.0f%%)" \
  [expr {$cell_area / $scale}] [expr {$site_area / $scale}] [expr {100 * $density}] \
  [expr {100 * $density_limit}]]

puts ""
puts [format "%-20s %5s %10s  %-9s %s" group regs "slack ns" held "worst startpoint"]
foreach {group count slack from} $slack_rows {
  set held [expr {$group in $provision_groups ? "yes" : "no"}]
  puts [format "%-20s %5d %10.3f  %-9s %s" $group $count $slack $held $from]
}
puts [format "  worst setup slack %.3f ns into %s (limit %.1f ns)" $worst_slack $worst_group $slack_limit_ns]

puts ""
puts "Clock leaves of the provision registers: [dict size $leaves], with spare fanout: $spare"
if {$chosen ne ""} {
  lassign $chosen driver sinks
  puts [format "  leaf %s (%s), %d sinks (cluster size %d), %.1f um from ping_seen and crossing_seen" \
    [$driver getName] [[$driver getMaster] getName] $sinks $leaf_cluster_size $chosen_distance]
}

# ============================================================================
# Verdict
# ============================================================================

set misses {}
if {$density >= $density_limit} {
  lappend misses [format "density %.1f%% not below %.0f%%" [expr {100 * $density}] [expr {100 * $density_limit}]]
}
if {$worst_slack < $slack_limit_ns} {
  lappend misses [format "setup slack %.3f ns into %s under %.1f ns" $worst_slack $worst_group $slack_limit_ns]
}
if {$placed} {
  puts "Clock leaf: none yet at placement, judged on the routed base"
} elseif {$chosen eq ""} {
  lappend misses "no clock leaf with spare fanout clocks the provision registers"
} else {
  lassign [centre [lindex $chosen 0]] leaf_x leaf_y
  if {$leaf_x < $x0 || $leaf_x > $x1 || $leaf_y < $y0 || $leaf_y > $y1} {
    lappend misses "leaf [[lindex $chosen 0] getName] lies outside the density window"
  }
}
if {[llength $misses] > 0} {
  fail [join $misses ", "]
}
puts "ECO PROVISION PASS"
exit 0
