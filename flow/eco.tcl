# ============================================================================
# eco.tcl : functional patch, placement and reroute on a routed block
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# eco_cells and eco_registers, as flow/eco_patch.py wrote them
source $::env(ECO_PATCH)

# flow/eco_patch.py predicts the sweep of dead gates with the same masters.
set never_swept  {*__df* *__sdf* *__dl* *__sdl* *__conb_* *sram*}
set diode_cell   sky130_fd_sc_hd__diode_2
set slew_margin  20
set cap_margin   20

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: the database has no instance $name" }
  return $inst
}

# A reference names a new net, a port, or an instance pin whose net carries
# the value.
proc resolve {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} { error "eco: the database has no port $name" }
      set net [$bterm getNet]
    }
    pin {
      set iterm [[find_inst $name] findITerm $pin]
      if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
      set net [$iterm getNet]
    }
    default { error "eco: unknown reference $reference" }
  }
  if {$net eq "NULL"} { error "eco: $reference has no net in the database" }
  return $net
}

proc signal_net {net} {
  return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}]
}

proc load_count {net} {
  global diode_cell
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $diode_cell} {
      incr loads
    }
  }
  return $loads
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc is_fill {master_name} {
  return [string match sky130_fd_sc_hd__fill_* $master_name]
}

# A fault that the base already has is left as it is, since its cells stay
# where they are. Every later check must find no other.
proc placement_faults {report} {
  file delete -force $report
  catch {check_placement -verbose -report_file_name $report}
  set faults {}
  if {[file exists $report]} {
    set file [open $report r]
    foreach line [split [read $file] \n] {
      if {[string match {*"sources"*} $line]} { lappend faults [string trimright $line ,] }
    }
    close $file
  }
  return $faults
}

proc check_eco_placement {} {
  global results base_faults
  set faults [placement_faults $results/7_eco_placement.rpt]
  set new_faults {}
  foreach fault $faults {
    if {[lsearch -exact $base_faults $fault] < 0} { lappend new_faults $fault }
  }
  if {[llength $new_faults] > 0} {
    puts [join $new_faults \n]
    error "eco: [llength $new_faults] placement faults that the base does not have"
  }
  puts "eco: placement checked, [llength $faults] faults, all of them the base's own"
}

# Cells of the base are locked whenever something is legalized, and freed
# again after, so that only the new cells move.
proc lock_base {} {
  global block standing locked
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $standing [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}

proc free_base {} {
  global locked
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set locked {}
}

# ----------------------------------------------------------------------------
# Standing layout
# ----------------------------------------------------------------------------
remove_fillers

set standing [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set standing_nets [dict create]
foreach net [$block getNets] {
  if {[signal_net $net]} { dict set standing_nets [$net getName] [net_pins $net] }
}
set base_faults [placement_faults $results/7_eco_base_placement.rpt]
puts "eco: the base has [llength $base_faults] placement faults"

global_route -start_incremental

# ----------------------------------------------------------------------------
# New gates
# ----------------------------------------------------------------------------
set added {}
foreach entry $eco_cells {
  lassign $entry name master_name inputs outputs origin
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  if {[$block findInst $name] ne "NULL"} { error "eco: $name is already in the database" }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin reference} $inputs {
    [$inst findITerm $pin] connect [resolve $reference]
  }
  foreach {pin net_name} $outputs {
    [$inst findITerm $pin] connect [resolve [list net $net_name]]
  }
  lappend added $inst
  puts "eco: added $name $master_name (patched netlist $origin)"
}

# ----------------------------------------------------------------------------
# Changed registers
# ----------------------------------------------------------------------------
# The scan flop keeps the functional input on D and the scan path on SCD,
# so only the pins that the patch names are moved.
set released {}
foreach entry $eco_registers {
  lassign $entry name pin reference
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
  set old_net [$iterm getNet]
  set new_net [resolve $reference]
  $iterm disconnect
  $iterm connect $new_net
  if {$old_net ne "NULL"} { lappend released [list [$old_net getName] $name] }
  puts "eco: register $name/$pin from [expr {$old_net eq {NULL} ? {none} : [$old_net getName]}] to [$new_net getName]"
}

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------
# The old cones are walked back from the released nets. A gate goes once
# none of its outputs has a load, antenna diodes aside, and its inputs are
# looked at in turn.
set removed {}
set old_cone_points [dict create]
set queue $released
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net_name register
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [load_count $net] > 0} { continue }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && $master_name eq $diode_cell} {
      lappend removed [list [$inst getName] $master_name]
      odb::dbInst_destroy $inst
      continue
    }
    if {![$iterm isOutputSignal] || [$inst isFixed]} { continue }
    set skip 0
    foreach pattern $never_swept {
      if {[string match $pattern $master_name]} { set skip 1 }
    }
    if {$skip} { continue }
    set live 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [load_count [$output getNet]] > 0} {
        set live 1
      }
    }
    if {$live} { continue }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [signal_net [$input getNet]]} {
        lappend queue [list [[$input getNet] getName] $register]
      }
    }
    dict lappend old_cone_points $register [$inst getLocation]
    lappend removed [list [$inst getName] $master_name]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
foreach item $removed {
  puts "eco: removed [lindex $item 0] [lindex $item 1]"
}

# ----------------------------------------------------------------------------
# Start points of the new gates
# ----------------------------------------------------------------------------
# Each new gate starts where the removed gates of the registers that it feeds
# stood, or at those registers where nothing was removed. Legalization then
# fills the sites that the old cones left.
proc feeds {net register} {
  global fed_registers
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {![string match eco_cell_* [$inst getName]]} { continue }
    if {[lsearch -exact [dict get $fed_registers $inst] $register] >= 0} { continue }
    dict lappend fed_registers $inst $register
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [signal_net [$input getNet]]} { feeds [$input getNet] $register }
    }
  }
}

set fed_registers [dict create]
foreach inst $added { dict set fed_registers $inst {} }
foreach entry $eco_registers {
  lassign $entry name pin
  feeds [[[find_inst $name] findITerm $pin] getNet] $name
}

set start_points [dict create]
foreach inst $added {
  set points {}
  foreach register [dict get $fed_registers $inst] {
    if {[dict exists $old_cone_points $register]} {
      lappend points {*}[dict get $old_cone_points $register]
    } else {
      lappend points [[find_inst $register] getLocation]
    }
  }
  if {[llength $points] == 0} { error "eco: [$inst getName] feeds no changed register" }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {round($sum_x / [llength $points])}]
  set y [expr {round($sum_y / [llength $points])}]
  dict set start_points [$inst getName] [list $x $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Slew and load of the changed nets
# ----------------------------------------------------------------------------
# The new gates load nets that the base's repair had buffered for other
# loads. Repair may buffer only the nets that the patch changed, and may not
# resize or move a cell of the base.
proc net_changed {net} {
  global standing standing_nets
  set name [$net getName]
  if {![dict exists $standing_nets $name] || [dict get $standing_nets $name] ne [net_pins $net]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {![dict exists $standing $inst_name]
        || [lindex [dict get $standing $inst_name] 1] ne [[$iterm getInst] getLocation]} {
      return 1
    }
  }
  return 0
}

proc repair_changed_nets {} {
  global block standing slew_margin cap_margin
  set held {}
  foreach net [$block getNets] {
    if {[signal_net $net] && ![$net isDoNotTouch] && ![net_changed $net]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $standing [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  lock_base
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  detailed_placement
  free_base
  foreach object $held { $object setDoNotTouch 0 }
  check_eco_placement
  global_connect
}

# Only the nets that gained or lost a pin, or reach a cell that moved, lose
# their wires.
proc unroute_changed_nets {} {
  global block rerouted
  foreach net [$block getNets] {
    if {![signal_net $net] || ![net_changed $net]} { continue }
    dict set rerouted [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}

# The first repair sees wires estimated from the placement. The second sees
# the global routes of the changed nets, which can carry nearly twice that
# load (0.022 against 0.013 pF on one register input).
set rerouted [dict create]
repair_changed_nets
unroute_changed_nets
global_route -end_incremental

estimate_parasitics -global_routing
global_route -start_incremental
repair_changed_nets
unroute_changed_nets
global_route -end_incremental

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $standing [$inst getName]]} { lappend new_cells $inst }
}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  set line [format "eco: placed %s %s at (%.2f, %.2f) um" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  if {[dict exists $start_points [$inst getName]]} {
    lassign [dict get $start_points [$inst getName]] start_x start_y
    append line [format ", %.1f um from its start" [expr {(abs($x - $start_x) + abs($y - $start_y)) / $dbu}]]
  }
  puts $line
}
foreach name [dict keys $rerouted] {
  puts "eco: rerouted $name"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
proc eco_detailed_route {} {
  global results
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $results/7_eco_drc.rpt \
    -droute_stop_file $results/7_eco.stop \
    -verbose 1
}
eco_detailed_route

# Long rerouted nets can break antenna rules again, which diodes and one
# more detailed route mend.
set antenna_violations [check_antennas]
set antenna_rounds 0
while {$antenna_violations > 0 && $antenna_rounds < 3} {
  incr antenna_rounds
  lock_base
  repair_antennas $diode_cell -ratio_margin 30
  free_base
  check_eco_placement
  global_connect
  eco_detailed_route
  set antenna_violations [check_antennas -report_file $results/7_eco_antenna.rpt]
}

set drc_file [open $results/7_eco_drc.rpt r]
set router_violations [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# The base's fill cells, which take their names from row and site, so that
# every gap that the ECO left alone gets back the same cells
set filler_cells {
  sky130_fd_sc_hd__fill_8
  sky130_fd_sc_hd__fill_4
  sky130_fd_sc_hd__fill_2
  sky130_fd_sc_hd__fill_1
}
filler_placement $filler_cells
global_connect
check_eco_placement
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set added_total   0
set moved_total   0
set resized_total 0
set now [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[is_fill $master_name]} { continue }
  dict set now $name 1
  if {![dict exists $standing $name]} {
    incr added_total
    continue
  }
  lassign [dict get $standing $name] old_master old_location
  if {$old_master ne $master_name} {
    incr resized_total
    puts "eco: resized $name from $old_master to $master_name"
  }
  if {$old_location ne [$inst getLocation]} {
    incr moved_total
    puts "eco: moved $name $master_name from $old_location to [$inst getLocation]"
  }
}
set removed_total 0
dict for {name item} $standing {
  if {![dict exists $now $name]} { incr removed_total }
}
puts "eco: cells added $added_total, removed $removed_total, resized $resized_total, moved $moved_total (fill aside)"
puts "eco: [llength $added] gates from the patch, [expr {$added_total - [llength $added]}] buffers and diodes, [llength $removed] dead gates and diodes removed"
puts "eco: [dict size $rerouted] nets rerouted"
puts "eco: antenna violations $antenna_violations after $antenna_rounds repair rounds, router violations $router_violations"

# ----------------------------------------------------------------------------
# Removed cells for sign-off
# ----------------------------------------------------------------------------
# Sign-off's frozen placement counts every removed cell of the base as a
# change, so the cells that this stage removed on purpose are listed for
# its except list, and any other change still fails.
set except_file [open $results/7_eco_frozen.toml w]
puts $except_file "# Cells of the base that the ECO stage removed, written by flow/eco.tcl"
puts $except_file "\[frozen\]"
puts $except_file "except = \["
dict for {name item} $standing {
  if {![dict exists $now $name]} {
    puts $except_file "  \"[string map {\\ \\\\ \" \\\"} $name]\","
  }
}
puts $except_file "\]"
close $except_file
