# ============================================================================
# eco.tcl : functional patch on spare cells, metal layers only
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# eco_cells, eco_registers, eco_spares, eco_ties and eco_flops, as
# flow/eco_patch.py wrote them
set eco_flops {}
source $::env(ECO_PATCH)

# flow/eco_patch.py predicts the dead gates with the same masters.
set never_swept  {*__df* *__sdf* *__dl* *__sdl* *__conb_* *sram*}
set diode_cell   sky130_fd_sc_hd__diode_2
set spare_prefix spare_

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

proc move_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

# ----------------------------------------------------------------------------
# Standing layout
# ----------------------------------------------------------------------------
set standing [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getPlacementStatus]]
}
set standing_nets [dict create]
foreach net [$block getNets] {
  if {[signal_net $net]} { dict set standing_nets [$net getName] [net_pins $net] }
}

# Spares and their tie nets are kept from repair in the base. The ECO moves
# their pins, and puts the marks back on what it leaves free.
set spare_ties {}
set marked {}
foreach inst [$block getInsts] {
  if {![string match $spare_prefix* [$inst getName]]} { continue }
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend marked $inst
  }
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
    set low [[$inst findITerm LO] getNet]
    if {$low ne "NULL"} { lappend spare_ties [list $inst $low] }
  }
}
foreach net [$block getNets] {
  if {[string match $spare_prefix*_tie_* [$net getName]] && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend marked $net
  }
}
if {[llength $spare_ties] == 0} { error "eco: the base has no spare tie cells" }

global_route -start_incremental

# ----------------------------------------------------------------------------
# Revision field
# ----------------------------------------------------------------------------
# A bit's net moves to the other output of its tie cell.
foreach entry $eco_ties {
  lassign $entry name old_pin new_pin
  set inst [find_inst $name]
  set old_iterm [$inst findITerm $old_pin]
  set net [$old_iterm getNet]
  if {$net eq "NULL"} { error "eco: tie cell $name has no net on $old_pin" }
  $inst setDoNotTouch 0
  $old_iterm disconnect
  move_pin [$inst findITerm $new_pin] $net
  $inst setDoNotTouch 1
  puts "eco: tie $name [$net getName] from $old_pin to $new_pin"
}

# ----------------------------------------------------------------------------
# New gates on spares
# ----------------------------------------------------------------------------
# A spare leaves its tie net and takes the patch gate's nets.
set spare_of [dict create {*}$eco_spares]
set taken {}
foreach entry $eco_cells {
  lassign $entry name master_name inputs outputs origin
  if {![dict exists $spare_of $name]} { error "eco: the patch gives no spare for $name" }
  set inst [find_inst [dict get $spare_of $name]]
  if {[[$inst getMaster] getName] ne $master_name} {
    error "eco: spare [$inst getName] is a [[$inst getMaster] getName], not a $master_name"
  }
  if {[lsearch -exact $taken $inst] >= 0} { error "eco: spare [$inst getName] is taken twice" }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { $iterm disconnect }
  }
  foreach {pin reference} $inputs {
    move_pin [$inst findITerm $pin] [resolve $reference]
  }
  foreach {pin net_name} $outputs {
    move_pin [$inst findITerm $pin] [resolve [list net $net_name]]
  }
  lappend taken $inst
  puts "eco: took [$inst getName] $master_name for $name (patched netlist $origin)"
}

# ----------------------------------------------------------------------------
# New registers on spare flops
# ----------------------------------------------------------------------------
# The spare leaves its clk_core leaf for the nearest leaf of its new clock's
# tree, so no clock buffer changes. Its chain is bridged around it, and it
# joins a chain of its new clock between the two adjacent flops that it
# lengthens least, never between a synchronizer's stages. ECO_SCAN_AFTER
# names the flop that it follows instead. Its data and reset pins move with
# the changed registers below, and its scan enable stays.
source [file dirname [info script]]/eco_flops.tcl

proc move_load {load net} {
  if {[string match *dbBTerm* $load]} {
    $load disconnect
    $load connect $net
  } else {
    move_pin $load $net
  }
}

proc held_net {net body} {
  set held [$net isDoNotTouch]
  if {$held} { $net setDoNotTouch 0 }
  uplevel 1 $body
  if {$held} { $net setDoNotTouch 1 }
}

proc stage_name {target} {
  return [expr {[string match *dbBTerm* $target] ? [$target getName] : [eco_bare_name $target]}]
}

set scan_after [expr {[info exists ::env(ECO_SCAN_AFTER)] ? $::env(ECO_SCAN_AFTER) : ""}]
set chains_before [eco_scan_chains]
set scan_moved {}
foreach entry $eco_flops {
  lassign $entry name spare master clock_port
  set inst [find_inst $spare]
  foreach pin {CLK D Q RESET_B SCD SCE} {
    if {[$inst findITerm $pin] eq "NULL"} { error "eco: spare flop $spare has no pin $pin" }
  }
  if {[$inst findITerm SET_B] ne "NULL"} { error "eco: spare flop $spare has a set pin" }
  if {[lsearch -exact $taken $inst] >= 0} { error "eco: spare $spare is taken twice" }

  # Clock leaf
  set old_clock [[$inst findITerm CLK] getNet]
  if {[eco_source_port $old_clock] eq $clock_port} { error "eco: $spare is on $clock_port already" }
  lassign [eco_nearest_leaf $inst $clock_port] leaf gap
  held_net $old_clock { [$inst findITerm CLK] disconnect }
  held_net $leaf { [$inst findITerm CLK] connect $leaf }
  puts [format "eco: flop %s %s for %s, clock from %s to %s at %.1f um" $spare [[$inst getMaster] getName] \
    $name [$old_clock getName] [$leaf getName] [expr {double($gap) / $dbu}]]

  # Bridge around the spare
  set chains [eco_scan_chains]
  set found ""
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set stages [lindex $chains $index]
    for {set position 0} {$position < [llength $stages]} {incr position} {
      if {[lindex $stages $position 1] eq $inst} { set found [list $index $position] }
    }
  }
  if {$found eq ""} { error "eco: spare flop $spare is on no scan chain" }
  lassign $found old_chain position
  set stages [lindex $chains $old_chain]
  lassign [lindex $stages [expr {$position + 1}]] next_load next_target
  set scan_input [[$inst findITerm SCD] getNet]
  set before [expr {$position == 0 ? "scan_in\[$old_chain\]" : [stage_name [lindex $stages $position-1 1]]}]
  move_load $next_load $scan_input
  lappend scan_moved $next_target $inst
  [$inst findITerm SCD] disconnect

  # Place in a chain of the new clock
  set chains [eco_scan_chains]
  set best ""
  set best_cost inf
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set stages [lindex $chains $index]
    if {$index == $old_chain} { continue }
    set first [lindex $stages 0 1]
    if {[string match *dbBTerm* $first] || [eco_source_port [[$first findITerm CLK] getNet]] ne $clock_port} {
      continue
    }
    set previous [[ord::get_db_block] findBTerm scan_in\[$index\]]
    foreach stage $stages {
      lassign $stage load target
      set allowed [expr {[string match *dbBTerm* $previous]
                         || ![string match $eco_sync_first_stage [eco_bare_name $previous]]}]
      set cost [expr {[eco_gap $previous $inst] + [eco_gap $inst $target] - [eco_gap $previous $target]}]
      if {$scan_after ne ""} {
        set allowed [expr {![string match *dbBTerm* $previous] && [eco_bare_name $previous] eq $scan_after}]
      }
      if {$allowed && $cost < $best_cost} {
        set best [list $index $previous $load $target]
        set best_cost $cost
      }
      set previous $target
    }
  }
  if {$best eq ""} { error "eco: no chain of $clock_port takes $spare" }
  lassign $best new_chain previous load target
  move_pin [$inst findITerm SCD] [$load getNet]
  move_load $load [[$inst findITerm Q] getNet]
  lappend scan_moved $target
  lappend taken $inst
  puts [format "eco: scan %s out of chain %d between %s and %s, into chain %d between %s and %s, %.1f um longer" \
    $spare $old_chain $before [stage_name $next_target] $new_chain [stage_name $previous] [stage_name $target] \
    [expr {double($best_cost) / $dbu}]]
}

# Chains by the rules of scan stitching, and the lengths that changed
set chains_after [eco_scan_chains]
set scan_faults [eco_scan_faults $chains_after]
foreach fault $scan_faults {
  puts "eco: scan fault: $fault"
}
if {[llength $scan_faults] > 0} { error "eco: [llength $scan_faults] scan faults after the spare flops moved" }
for {set index 0} {$index < [llength $chains_after]} {incr index} {
  set old_flops [eco_chain_flops [lindex $chains_before $index]]
  set new_flops [eco_chain_flops [lindex $chains_after $index]]
  if {$old_flops ne $new_flops} {
    puts "eco: scan chain $index from [llength $old_flops] to [llength $new_flops] flops"
  }
}
puts "eco: scan chains [llength $chains_after], rules of stitching kept"

# ----------------------------------------------------------------------------
# Tie nets
# ----------------------------------------------------------------------------
# A gate input that the patch holds at 0 or 1, and a dead gate's inputs,
# take the output of the nearest spare tie cell.
proc nearest_tie {inst {level low}} {
  global spare_ties block
  lassign [$inst getLocation] x y
  set best ""
  set best_distance inf
  foreach entry $spare_ties {
    lassign $entry tie net
    lassign [$tie getLocation] tie_x tie_y
    set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
    if {$distance < $best_distance} {
      set best [list $tie $net]
      set best_distance $distance
    }
  }
  lassign $best tie net
  if {$level eq "high"} {
    set high [$tie findITerm HI]
    set net [$high getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$tie getName]_high"]
      $high connect $net
    }
  }
  return $net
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
  if {[lindex $reference 0] eq "tie"} {
    set new_net [nearest_tie [find_inst $name] [lindex $reference 1]]
  } else {
    set new_net [resolve $reference]
  }
  move_pin $iterm $new_net
  if {$old_net ne "NULL"} { lappend released [$old_net getName] }
  puts "eco: register $name/$pin from [expr {$old_net eq {NULL} ? {none} : [$old_net getName]}] to [$new_net getName]"
}

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------
# The old cones are walked back from the released nets. A gate is dead once
# none of its outputs has a load, antenna diodes aside. It stays in place,
# and its inputs move to the nearest spare tie net, so that it neither
# floats nor loads the nets that the new gates read.
set dead {}
set queue $released
while {[llength $queue] > 0} {
  set queue [lassign $queue net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [load_count $net] > 0} { continue }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {![$iterm isOutputSignal] || [$inst isFixed] || [lsearch -exact $dead $inst] >= 0} { continue }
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
    set tie [nearest_tie $inst]
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || ![signal_net [$input getNet]]} { continue }
      lappend queue [[$input getNet] getName]
      move_pin $input $tie
    }
    lappend dead $inst
    puts "eco: dead [$inst getName] $master_name, inputs on [$tie getName]"
  }
}

# ----------------------------------------------------------------------------
# Spare buffers
# ----------------------------------------------------------------------------
# The new gates load decode nets whose buffer trees served other loads, and
# the weak spare gates drive wires across the group. The stage adds no cell,
# so spare buffers are all that repair has. Before routing, every net with
# many new loads gets a buffer for each share of them. After routing, each
# net that still misses the slew limit on its global route, worst first,
# gets the free spare buffer nearest its driver, with half the detour to its
# new loads added, so that the buffer drives the long wire in place of a
# weak gate.
# The margin covers what the detailed wires add: on the 10 ns base a net
# below 0.65 ns on its global route reached 0.78 ns after detailed routing.
set fanout_share     12
set slew_margin      0.2
set buffer_reach_um  150.0
set buffer_rounds    3

# A buffer of drive 4 or more that the patch left dead is taken back like a
# spare. It stands where the base needed drive, which is where the new loads
# of the base's weak drivers start, and no spare may stand there.
proc free_spare_buffers {} {
  global block spare_prefix dead taken
  set buffers {}
  foreach inst [$block getInsts] {
    if {![string match $spare_prefix* [$inst getName]]} { continue }
    if {[[$inst getMaster] getName] ni {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8}} { continue }
    if {[[$inst findITerm X] getNet] ne "NULL"} { continue }
    lappend buffers $inst
  }
  foreach inst $dead {
    if {[lsearch -exact $taken $inst] >= 0} { continue }
    if {![regexp {__(clk)?buf_([4-9]|1[0-9])$} [[$inst getMaster] getName]]} { continue }
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && [load_count $output] > 0} { continue }
    lappend buffers $inst
  }
  return $buffers
}

# Loads that the ECO gave the net: pins of taken spares and changed registers
proc new_loads {net} {
  global taken changed_pins
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[lsearch -exact $taken [$iterm getInst]] >= 0 || [dict exists $changed_pins $name]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# A dead gate's output net loses its last pin, and goes once no loop over
# the nets is under way.
set emptied {}
proc release_output {inst pin} {
  global emptied
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { return }
  [$inst findITerm $pin] disconnect
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { lappend emptied $net }
}

proc destroy_emptied {} {
  global emptied
  foreach net $emptied {
    odb::dbNet_destroy $net
  }
  set emptied {}
}

proc take_buffer {net loads buffer reason} {
  global block taken buffered
  set output [odb::dbNet_create $block "eco_buffer_net_[llength $buffered]"]
  move_pin [$buffer findITerm A] $net
  release_output $buffer X
  [$buffer findITerm X] connect $output
  foreach iterm $loads {
    move_pin $iterm $output
  }
  lappend taken $buffer
  lappend buffered $buffer
  puts "eco: buffer [$buffer getName] [[$buffer getMaster] getName] on [$net getName] for [llength $loads] loads, $reason"
}

proc distance {x0 y0 x1 y1} {
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

set changed_pins [dict create]
foreach entry $eco_registers {
  dict set changed_pins "[lindex $entry 0]/[lindex $entry 1]" 1
}
set buffered {}

# Shares of many new loads, by x, each with the buffer nearest its centre.
# A share with no spare buffer in reach keeps its driver, and the rounds on
# the global routes judge its slew.
proc buffer_fanout {net loads} {
  global fanout_share dbu buffer_reach_um
  set sorted [lsort -real -index 0 [lmap iterm $loads { list [lindex [[$iterm getInst] getLocation] 0] $iterm }]]
  set shares [expr {int(ceil([llength $sorted] / double($fanout_share)))}]
  set size [expr {int(ceil([llength $sorted] / double($shares)))}]
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    set share [lmap entry [lrange $sorted $first [expr {$first + $size - 1}]] { lindex $entry 1 }]
    lassign [centre $share] x y
    set best ""
    set best_distance [expr {$buffer_reach_um * $dbu}]
    foreach buffer [free_spare_buffers] {
      lassign [$buffer getLocation] buffer_x buffer_y
      set gap [distance $x $y $buffer_x $buffer_y]
      if {$gap < $best_distance} {
        set best $buffer
        set best_distance $gap
      }
    }
    if {$best eq ""} {
      puts "eco: no free spare buffer within reach of [$net getName] for [llength $share] loads, left to the slew rounds"
      continue
    }
    take_buffer $net $share $best "fanout"
  }
}

# A net that a taken spare drives has its drive from the patch, and the
# rounds below judge it, so that the few buffers of an island near the base's
# weak drivers are left for those.
foreach net [$block getNets] {
  if {![signal_net $net]} { continue }
  set driver [net_driver $net]
  if {$driver ne "" && [lsearch -exact $taken $driver] >= 0} { continue }
  set loads [new_loads $net]
  if {[llength $loads] > $fanout_share / 2} { buffer_fanout $net $loads }
}
destroy_emptied

# Nets with new loads, or driven by a taken spare, that miss a limit
proc missing_nets {} {
  global block taken slew_margin
  set nets {}
  foreach net [$block getNets] {
    if {![signal_net $net]} { continue }
    set driver [net_driver $net]
    if {[llength [new_loads $net]] == 0 && ($driver eq "" || [lsearch -exact $taken $driver] < 0)} { continue }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > 0.75 - $slew_margin} { lappend nets [list $net $worst] }
  }
  return [lsort -real -decreasing -index 1 $nets]
}

# Free spare inverters, and inverters of drive 4 or more that the patch left
# dead
proc free_inverters {} {
  global block spare_prefix taken dead
  set inverters {}
  foreach inst [$block getInsts] {
    if {![string match $spare_prefix* [$inst getName]] || [lsearch -exact $taken $inst] >= 0} { continue }
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__inv_2" || [[$inst findITerm Y] getNet] ne "NULL"} {
      continue
    }
    lappend inverters $inst
  }
  foreach inst $dead {
    if {[lsearch -exact $taken $inst] >= 0} { continue }
    if {![regexp {__(clk)?inv_([4-9]|1[0-9])$} [[$inst getMaster] getName]]} { continue }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [load_count $output] > 0} { continue }
    lappend inverters $inst
  }
  return $inverters
}

# The free inverter nearest a driver, in reach, and the one nearest its loads
proc free_inverter_pair {driver loads} {
  global dbu buffer_reach_um
  set inverters [free_inverters]
  set first ""
  set first_gap [expr {$buffer_reach_um * $dbu}]
  foreach inst $inverters {
    set gap [distance {*}[$driver getLocation] {*}[$inst getLocation]]
    if {$gap < $first_gap} {
      set first $inst
      set first_gap $gap
    }
  }
  if {$first eq ""} { return {} }
  lassign [centre $loads] x y
  set second ""
  set second_gap [expr {$buffer_reach_um * $dbu}]
  foreach inst $inverters {
    if {$inst eq $first} { continue }
    set gap [distance $x $y {*}[$inst getLocation]]
    if {$gap < $second_gap} {
      set second $inst
      set second_gap $gap
    }
  }
  if {$second eq ""} { return {} }
  return [list $first $second]
}

proc take_inverter_pair {net loads first second reason} {
  global block taken buffered
  set middle [odb::dbNet_create $block "eco_buffer_net_[llength $buffered]"]
  move_pin [$first findITerm A] $net
  release_output $first Y
  [$first findITerm Y] connect $middle
  lappend taken $first
  lappend buffered $first
  puts "eco: buffer [$first getName] [[$first getMaster] getName] on [$net getName] for 1 loads, $reason, first inverter"
  set output [odb::dbNet_create $block "eco_buffer_net_[llength $buffered]"]
  move_pin [$second findITerm A] $middle
  release_output $second Y
  [$second findITerm Y] connect $output
  foreach iterm $loads {
    move_pin $iterm $output
  }
  lappend taken $second
  lappend buffered $second
  puts "eco: buffer [$second getName] [[$second getMaster] getName] on [$middle getName] for [llength $loads] loads,\
    $reason, second inverter"
}

proc buffer_missing {net} {
  global dbu buffer_reach_um
  set loads [new_loads $net]
  set driver [net_driver $net]
  if {[llength $loads] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
  }
  if {$driver eq "" || [llength $loads] == 0} { return 0 }
  lassign [$driver getLocation] driver_x driver_y
  lassign [centre $loads] x y
  set direct [distance $driver_x $driver_y $x $y]
  set best ""
  set best_cost inf
  foreach buffer [free_spare_buffers] {
    lassign [$buffer getLocation] buffer_x buffer_y
    set near [distance $driver_x $driver_y $buffer_x $buffer_y]
    set cost [expr {$near + 0.5 * ([distance $buffer_x $buffer_y $x $y] + $near - $direct)}]
    if {$near < $buffer_reach_um * $dbu && $cost < $best_cost} {
      set best $buffer
      set best_cost $cost
    }
  }
  if {$best ne ""} {
    take_buffer $net $loads $best "slew on global routes"
    return 1
  }

  # Where no spare buffer is in reach, an inverter near the driver drives
  # the wire to a second one near the loads, so that the base's weak driver
  # sees a short wire.
  set pair [free_inverter_pair $driver $loads]
  if {[llength $pair] == 2} {
    take_inverter_pair $net $loads {*}$pair "slew on global routes"
    return 1
  }
  puts "eco: no free spare buffer or inverter pair within reach of [$net getName]"
  space_net $net
  return 0
}

# A net that no spare can drive takes a rule of double spacing, which cuts
# its coupling to the wires beside it. The global router reroutes only nets
# whose pins changed, so one load is taken off and put back.
set spaced {}
proc space_net {net} {
  global spaced
  if {[lsearch -exact $spaced $net] >= 0} { return }
  if {[llength $spaced] == 0} { create_ndr -name eco_double_spacing -spacing *2 }
  assign_ndr -ndr eco_double_spacing -net [$net getName]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      move_pin $iterm $net
      break
    }
  }
  lappend spaced $net
  puts "eco: rule eco_double_spacing on [$net getName]"
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# Only the nets that gained or lost a pin lose their wires. The global routes
# then show which nets still miss the slew limit, less a margin for the
# detailed wires, and those get spare buffers and a global route again.
proc signal_pins {} {
  global block
  set pins [dict create]
  foreach net [$block getNets] {
    if {[signal_net $net]} { dict set pins [$net getName] [net_pins $net] }
  }
  return $pins
}

proc unroute_changed {before} {
  global block rerouted
  foreach net [$block getNets] {
    if {![signal_net $net]} { continue }
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} { continue }
    dict set rerouted $name 1
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}

set rerouted [dict create]
unroute_changed $standing_nets
global_route -end_incremental

for {set round 1} {$round <= $buffer_rounds} {incr round} {
  estimate_parasitics -global_routing
  set missing [missing_nets]
  foreach entry $missing {
    puts [format "eco: round %d, %s at %.3f ns on global routes" $round [[lindex $entry 0] getName] [lindex $entry 1]]
  }
  if {[llength $missing] == 0} { break }
  set before [signal_pins]
  global_route -start_incremental
  foreach entry $missing {
    buffer_missing [lindex $entry 0]
  }
  destroy_emptied
  unroute_changed $before
  global_route -end_incremental
}
foreach name [dict keys $rerouted] {
  puts "eco: rerouted $name"
}

# Antenna faults are mended with bridges to a higher layer alone, on the
# global routes and again after the detailed route, since a diode would be a
# new cell in the base layers.
repair_antennas $diode_cell -jumper_only

# Marks back on the spares and tie nets that stay free
foreach object $marked {
  if {[string match *dbInst* $object] && [lsearch -exact $taken $object] >= 0} { continue }
  $object setDoNotTouch 1
}

proc eco_detailed_route {} {
  global results
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $results/7_eco_drc.rpt \
    -droute_stop_file $results/7_eco.stop \
    -verbose 1
}
eco_detailed_route

set antenna_violations [check_antennas -report_file $results/7_eco_antenna.rpt]
set antenna_rounds 0
while {$antenna_violations > 0 && $antenna_rounds < 3} {
  incr antenna_rounds
  repair_antennas $diode_cell -jumper_only -ratio_margin 30
  eco_detailed_route
  set antenna_violations [check_antennas -report_file $results/7_eco_antenna.rpt]
}

set drc_file [open $results/7_eco_drc.rpt r]
set router_violations [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
# The base layers are frozen, fill included: any added, removed, resized or
# moved cell stops the stage.
set filler_cells {
  sky130_fd_sc_hd__fill_8
  sky130_fd_sc_hd__fill_4
  sky130_fd_sc_hd__fill_2
  sky130_fd_sc_hd__fill_1
}
set changes {}
set now [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set now $name 1
  if {![dict exists $standing $name]} {
    lappend changes "added $name [[$inst getMaster] getName]"
    continue
  }
  lassign [dict get $standing $name] old_master old_location old_status
  if {$old_master ne [[$inst getMaster] getName]} {
    lappend changes "resized $name from $old_master to [[$inst getMaster] getName]"
  }
  if {$old_location ne [$inst getLocation]} {
    lappend changes "moved $name from $old_location to [$inst getLocation]"
  }
}
dict for {name item} $standing {
  if {![dict exists $now $name]} { lappend changes "removed $name [lindex $item 0]" }
}
foreach change $changes {
  puts "eco: base layer change: $change"
}
if {[llength $changes] > 0} {
  error "eco: [llength $changes] changes of the base layers"
}

puts "eco: cells added 0, removed 0, resized 0, moved 0 (fill included)"
set taken_back [llength [lmap inst $dead { if {[lsearch -exact $taken $inst] < 0} continue; set inst }]]
puts "eco: [llength $taken] spares taken, [llength $buffered] of them buffers for slew and load, [llength $dead] gates left dead on tie nets, $taken_back of them taken back as buffers, [llength $eco_ties] tie outputs moved"
puts "eco: [dict size $rerouted] nets rerouted"
puts "eco: antenna violations $antenna_violations after $antenna_rounds rounds of bridges, router violations $router_violations"
