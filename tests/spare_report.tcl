# ============================================================================
# spare_report.tcl : spare cells and revision ties of the routed base
# ============================================================================

# The report sources itself inside a catch, so that an error of its own ends
# in a FAIL line like any other fault.
if {![info exists spare_report_inside]} {
  set spare_report_inside 1
  if {[catch {source [info script]} message]} {
    puts "SPARE REPORT FAIL error: $message"
    exit 1
  }
  exit 0
}

# ============================================================================
# Inputs
# ============================================================================

proc fail {message} {
  puts "SPARE REPORT FAIL $message"
  exit 1
}

if {![info exists ::env(SPARE_DB)] || ![file exists $::env(SPARE_DB)]} {
  fail "SPARE_DB is not set or names no file"
}
if {![file exists flow/spare_plan.tcl]} {
  fail "flow/spare_plan.tcl not found; run from the project's root"
}
read_db $::env(SPARE_DB)
source flow/spare_plan.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
puts "Database: $::env(SPARE_DB)"

# Test faults, planted in memory only: open_input takes the first input of
# spare_eco_0 off its tie net, short_kind removes that spare.
set fault [expr {[info exists ::env(SPARE_REPORT_FAULT)] ? $::env(SPARE_REPORT_FAULT) : ""}]
if {$fault ne ""} {
  set victim [$block findInst spare_eco_0]
  if {$victim eq "NULL"} { fail "fault $fault: no spare_eco_0" }
  $victim setDoNotTouch 0
  foreach iterm [$victim getITerms] {
    if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
  }
  switch -- $fault {
    open_input {
      set iterm [lindex [lmap iterm [$victim getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0]
      $iterm disconnect
    }
    short_kind { odb::dbInst_destroy $victim }
    default    { fail "unknown SPARE_REPORT_FAULT $fault" }
  }
  puts "Fault planted: $fault"
}

set faults {}
proc note_fault {message} {
  lappend ::faults $message
}

# ============================================================================
# Helpers
# ============================================================================

proc bare_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc kind {inst} {
  return [string map [list $::spare_prefix {}] [[$inst getMaster] getName]]
}

proc area_um2 {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

proc lookup {values key} {
  return [expr {[dict exists $values $key] ? [dict get $values $key] : 0}]
}

proc quantile {values fraction} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

# Loads leave out antenna diodes, which the router adds to any net.
proc loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc drivers {net} {
  return [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
}

# Name of the tie cell whose output pin drives the net, or empty
proc tie_source {net pin} {
  if {$net eq "NULL" || [$net getBTerms] ne {}} { return "" }
  set driving [drivers $net]
  if {[llength $driving] != 1} { return "" }
  set iterm [lindex $driving 0]
  if {[kind [$iterm getInst]] ne "conb_1" || [[$iterm getMTerm] getName] ne $pin} { return "" }
  return [bare_name [$iterm getInst]]
}

# bufinv is an inverter, though its name starts like a buffer's.
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {![is_inverter $inst] && [regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} $master]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Port that drives a net, followed back through buffers, inverters and clock
# gates, with the gates passed
proc source_port {net} {
  set gates {}
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $gates] }
    }
    set driving [drivers $net]
    if {[llength $driving] != 1} { break }
    set inst [[lindex $driving 0] getInst]
    if {[$inst findITerm GATE] ne "NULL"} {
      lappend gates [bare_name $inst]
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $inputs] != 1} { break }
    set net [[lindex $inputs 0] getNet]
  }
  return [list "" $gates]
}

# Scan inputs that a net reaches through buffers and inverter pairs, which
# repair adds on scan paths for hold and load: {flop inst}, {port name}, or
# {other pin} for any other load. A scan input behind an odd number of
# inverters counts as other.
proc is_inverter {inst} {
  return [regexp {__(inv|clkinv|clkinvlp|bufinv)_} [[$inst getMaster] getName]]
}

proc scan_targets {net {inverted 0}} {
  set targets {}
  if {$net eq "NULL"} { return $targets }
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set pin  "[bare_name $inst]/[[$iterm getMTerm] getName]"
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend targets [expr {$inverted ? [list other "$pin, inverted"] : [list flop $inst]}]
    } elseif {[is_buffer $inst]} {
      lappend targets {*}[scan_targets [output_net $inst] $inverted]
    } elseif {[is_inverter $inst]} {
      lappend targets {*}[scan_targets [output_net $inst] [expr {!$inverted}]]
    } else {
      lappend targets [list other $pin]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} { continue }
    set port [regexp {^scan_out\[[0-9]+\]$} [$bterm getName]]
    lappend targets [list [expr {$port && !$inverted ? "port" : "other"}] [$bterm getName]]
  }
  return $targets
}

proc describe {target} {
  lassign $target type object
  return [expr {$type eq "flop" ? "[bare_name $object]/SCD" : $object}]
}

# ============================================================================
# Spares by group
# ============================================================================

set group_names [lmap {group pattern x y kinds} $spare_groups { set group }]
set members [dict create]
foreach group $group_names { dict set members $group {} }
foreach inst [$block getInsts] {
  set name [bare_name $inst]
  if {![string match spare_* $name]} { continue }
  set found ""
  foreach group $group_names {
    if {[regexp "^spare_${group}_(tie_)?\[0-9\]+\$" $name]} { set found $group }
  }
  if {$found eq ""} {
    note_fault "instance $name belongs to no planned group"
    continue
  }
  dict lappend members $found $inst
}

puts ""
puts [format "%-18s %-16s %6s %6s %10s" group kind count plan "area um2"]
set spare_total 0
set tie_total   0
set area_total  0.0
foreach {group pattern fraction_x fraction_y kinds} $spare_groups {
  set plan [dict create {*}$kinds]
  set count [dict create]
  set area  [dict create]
  foreach inst [dict get $members $group] {
    set name [bare_name $inst]
    set cell [kind $inst]
    if {[string match spare_${group}_tie_* $name]} {
      set cell tie:$cell
    }
    dict incr count $cell
    dict set area $cell [expr {[lookup $area $cell] + [area_um2 $inst]}]
  }
  if {[dict size $count] == 0} {
    note_fault "group $group has no spares"
  }

  # Count against the plan, one tie to every share of spares
  set planned 0
  dict for {cell number} $plan { incr planned $number }
  dict set plan tie:conb_1 [expr {($planned + $spare_tie_share - 1) / $spare_tie_share}]
  foreach cell [lsort -unique [concat [dict keys $plan] [dict keys $count]]] {
    set have [lookup $count $cell]
    set want [lookup $plan $cell]
    puts [format "%-18s %-16s %6d %6d %10.1f" $group $cell $have $want [lookup $area $cell]]
    if {$have != $want} {
      note_fault "group $group has $have $cell, the plan $want"
    }
    if {[string match tie:* $cell]} { incr tie_total $have } else { incr spare_total $have }
  }
  set group_area [tcl::mathop::+ 0.0 {*}[dict values $area]]
  set area_total [expr {$area_total + $group_area}]
  puts [format "%-18s %-16s %6d %6s %10.1f" $group total [llength [dict get $members $group]] "" $group_area]
}
puts [format "All groups: %d spares and %d ties, %.1f um2" $spare_total $tie_total $area_total]

# ============================================================================
# Places
# ============================================================================

# A region is the square of spares.tcl about any anchor within 0.1 of the plan's quantiles, grown by
# 20 um, because a unit's quantile on the routed registers can jump a macro when they shift a little.
set quantile_band 0.1
set region_margin [expr {round(20.0 * $dbu)}]
set tie_master    [$db findMaster ${spare_prefix}conb_1]

# Span of the squares along one axis, kept inside the core as spares.tcl does
proc span {values fraction side low high} {
  set first [quantile $values [expr {max(0.0, $fraction - $::quantile_band)}]]
  set last  [quantile $values [expr {min(1.0, $fraction + $::quantile_band)}]]
  return [list [expr {max($low, min($first - $side / 2, $high - $side)) - $::region_margin}] \
    [expr {max($low, min($last - $side / 2, $high - $side)) + $side + $::region_margin}]]
}

proc inside {inst box} {
  lassign $box x0 y0 x1 y1
  set cell [$inst getBBox]
  return [expr {[$cell xMin] >= $x0 && [$cell yMin] >= $y0 && [$cell xMax] <= $x1 && [$cell yMax] <= $y1}]
}

proc box_um {box} {
  return [join [lmap value $box { format %.1f [expr {$value / double($::dbu)}] }] " "]
}

puts ""
puts [format "%-18s %-31s %6s %6s" group "region um (x0 y0 x1 y1)" outside "not fixed"]
foreach {group pattern fraction_x fraction_y kinds} $spare_groups {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![regexp $pattern [bare_name $inst]]} { continue }
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {$xs eq {}} {
    note_fault "no instance matches the anchor of group $group"
    continue
  }

  set side_area 0
  dict for {cell number} $kinds {
    set master [$db findMaster $spare_prefix$cell]
    if {$master eq "NULL"} { fail "the database has no cell $spare_prefix$cell" }
    set side_area [expr {$side_area + $number * [$master getWidth] * [$master getHeight]}]
  }
  set ties [expr {([tcl::mathop::+ {*}[dict values $kinds]] + $spare_tie_share - 1) / $spare_tie_share}]
  set side_area [expr {$side_area + $ties * [$tie_master getWidth] * [$tie_master getHeight]}]
  set side [expr {int(sqrt($side_area / $spare_fill))}]

  lassign [span $xs $fraction_x $side [$core xMin] [$core xMax]] x0 x1
  lassign [span $ys $fraction_y $side [$core yMin] [$core yMax]] y0 y1
  set box [list $x0 $y0 $x1 $y1]

  set outside {}
  set loose {}
  foreach inst [dict get $members $group] {
    if {![inside $inst $box]} { lappend outside [bare_name $inst] }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend loose [bare_name $inst] }
  }
  puts [format "%-18s %-31s %6d %6d" $group [box_um $box] [llength $outside] [llength $loose]]
  if {$outside ne {}} {
    note_fault "group $group has [llength $outside] cells outside its region ([lindex $outside 0] ...)"
  }
  if {$loose ne {}} {
    note_fault "group $group has [llength $loose] cells not fixed ([lindex $loose 0] ...)"
  }
}

# ECO provision window, as the ECO provision check defines it
set provision_groups {
  ping_seen crossing_seen curv_first_work curv_current_work curv_above_work
  spacing_work carrier_work multiplier_x
}
set window {inf inf -inf -inf}
set provision_found {}
foreach inst [$block getInsts] {
  if {![regexp {^u_focus_sequencer\.([a-z_]+)(\[[0-9]+\])?(\$.*)?$} [bare_name $inst] -> register]
      || $register ni $provision_groups} {
    continue
  }
  lappend provision_found $register
  set cell [$inst getBBox]
  lassign $window x0 y0 x1 y1
  set window [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
    [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
}
set missing [lmap register $provision_groups { if {$register in $provision_found} continue; set register }]
if {$missing ne {}} {
  note_fault "no provision register of group [join $missing {, }]"
} else {
  set window_margin [expr {round(20.0 * $dbu)}]
  lassign $window x0 y0 x1 y1
  set window [list [expr {max($x0 - $window_margin, [$core xMin])}] \
    [expr {max($y0 - $window_margin, [$core yMin])}] [expr {min($x1 + $window_margin, [$core xMax])}] \
    [expr {min($y1 + $window_margin, [$core yMax])}]]
  set outside [lmap inst [dict get $members eco] { if {[inside $inst $window]} continue; bare_name $inst }]
  puts [format "%-18s %-31s %6d" "ECO window" [box_um $window] [llength $outside]]
  if {$outside ne {}} {
    note_fault "[llength $outside] cells of group eco outside the ECO provision window ([lindex $outside 0] ...)"
  }
}

# ============================================================================
# Connections
# ============================================================================

set gate_count 0
set flop_rows  {}
foreach group $group_names {
  foreach inst [dict get $members $group] {
    set name [bare_name $inst]
    if {[kind $inst] eq "conb_1"} { continue }

    # Gates: inputs low, output open
    if {[$inst findITerm CLK] eq "NULL"} {
      incr gate_count
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [tie_source [$iterm getNet] LO] eq ""} {
          note_fault "$name/$pin is not on a tie cell's LO net"
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
            && ([llength [[$iterm getNet] getITerms]] > 1 || [[$iterm getNet] getBTerms] ne {})} {
          note_fault "$name/$pin drives a load"
        }
      }
      continue
    }

    # Flops: data low, reset and set inactive, clock and scan from the ports
    foreach {pin tie_pin} {D LO RESET_B HI SET_B HI} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [tie_source [$iterm getNet] $tie_pin] eq ""} {
        note_fault "$name/$pin is not on a tie cell's $tie_pin net"
      }
    }
    lassign [source_port [[$inst findITerm CLK] getNet]] clock_root clock_gates
    if {$clock_root ne "clk_core" || $clock_gates ne {}} {
      note_fault "$name is clocked from '$clock_root' through gates {$clock_gates}, not ungated clk_core"
    }
    set leaf [lindex [drivers [[$inst findITerm CLK] getNet]] 0]
    set leaf [expr {$leaf eq "" ? "port" : [bare_name [$leaf getInst]]}]
    lassign [source_port [[$inst findITerm SCE] getNet]] enable_root
    if {$enable_root ne "scan_en"} {
      note_fault "$name/SCE comes from '$enable_root', not scan_en"
    }
    set targets [scan_targets [[$inst findITerm Q] getNet]]
    if {[llength $targets] != 1 || [lindex $targets 0 0] eq "other"} {
      note_fault "$name/Q loads [join [lmap target $targets { describe $target }] {, }], not one scan input"
    }
    set gates [expr {$clock_gates eq {} ? "none" : [join $clock_gates ,]}]
    set scan_next [join [lmap target $targets { describe $target }] ,]
    lappend flop_rows [list $name [kind $inst] $clock_root $gates $leaf $scan_next]
  }
}

puts ""
puts "Spare gates checked: $gate_count"
puts [format "%-26s %-10s %-9s %-6s %-26s %s" "spare flop" kind "clock" gate "clock leaf" "Q to"]
foreach row $flop_rows {
  puts [format "%-26s %-10s %-9s %-6s %-26s %s" {*}$row]
}

# ============================================================================
# Revision ties
# ============================================================================

set revision_ties {}
foreach inst [$block getInsts] {
  if {[regexp {^u_register_file\.u_revision\.g_bit\[([0-9]+)\]\.u_tie$} [bare_name $inst] -> bit]} {
    lappend revision_ties [list $bit $inst]
  }
}
puts ""
puts [format "%-44s %-7s %-6s %s" "revision tie" status output load]
foreach entry [lsort -integer -index 0 $revision_ties] {
  lassign $entry bit inst
  set name [bare_name $inst]
  set used {}
  set load_names {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set pin_loads [lmap load [loads [$iterm getNet]] {
      string cat [bare_name [$load getInst]] / [[$load getMTerm] getName]
    }]
    lappend pin_loads {*}[lmap bterm [[$iterm getNet] getBTerms] { $bterm getName }]
    if {$pin_loads eq {}} { continue }
    lappend used [[$iterm getMTerm] getName]
    lappend load_names {*}$pin_loads
  }
  puts [format "%-44s %-7s %-6s %s" $name [$inst getPlacementStatus] [join $used ,] [join $load_names ,]]
  if {[kind $inst] ne "conb_1"} { note_fault "$name is a [kind $inst], not a conb_1" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { note_fault "$name is not fixed" }
  if {[llength $used] != 1} { note_fault "$name has [llength $used] outputs in use, not one" }
}
if {[lsort -integer [lmap entry $revision_ties { lindex $entry 0 }]] ne {0 1 2 3 4 5 6 7}} {
  note_fault "revision ties of bits [lmap entry $revision_ties { lindex $entry 0 }], not of bits 0 to 7"
}

# ============================================================================
# Scan chains
# ============================================================================

set spare_flops [lmap row $flop_rows { lindex $row 0 }]
set chained {}
set chain_lengths {}
puts ""
puts [format "%-6s %-9s %6s %7s" chain clock flops spares]
for {set index 0} {[$block findBTerm scan_in\[$index\]] ne "NULL"} {incr index} {
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  set flops {}
  set clock ""
  while 1 {
    set targets [lmap target [scan_targets $net] { if {[lindex $target 0] eq "other"} continue; set target }]
    if {[llength $targets] != 1} {
      note_fault "chain $index: after [llength $flops] flops the scan path reaches [llength $targets] scan inputs"
      break
    }
    lassign [lindex $targets 0] type object
    if {$type eq "port"} {
      if {$object ne "scan_out\[$index\]"} { note_fault "chain $index ends at $object" }
      break
    }
    if {[info exists visited($object)]} {
      note_fault "chain $index loops at [bare_name $object]"
      break
    }
    set visited($object) 1
    lappend flops $object
    if {$clock eq ""} { set clock [lindex [source_port [[$object findITerm CLK] getNet]] 0] }
    set net [[$object findITerm Q] getNet]
  }
  set spares [llength [lmap inst $flops { if {[bare_name $inst] ni $spare_flops} continue; set inst }]]
  lappend chained {*}[lmap inst $flops { bare_name $inst }]
  lappend chain_lengths [llength $flops]
  puts [format "%-6d %-9s %6d %7d" $index $clock [llength $flops] $spares]
}
if {$index == 0} {
  note_fault "the database has no scan_in port"
}
foreach name $spare_flops {
  if {$name ni $chained} { note_fault "spare flop $name is on no scan chain" }
}

# ============================================================================
# Verdict
# ============================================================================

puts ""
foreach message $faults {
  puts "fault: $message"
}
if {$faults ne {}} {
  set reasons [lrange $faults 0 2]
  if {[llength $faults] > 3} { lappend reasons "[expr {[llength $faults] - 3}] more" }
  fail "[llength $faults] fault[expr {[llength $faults] > 1 ? "s" : ""}]: [join $reasons {; }]"
}
puts "SPARE REPORT PASS [llength $group_names] groups, $spare_total spares and $tie_total ties,\
  [llength $revision_ties] revision ties, chains [join $chain_lengths ,]"
