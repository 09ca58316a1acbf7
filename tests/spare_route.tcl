# ============================================================================
# spare_route.tcl : route of a patch over the base's spares
# ============================================================================

# The report sources itself inside a catch, so that an error of its own ends
# in a FAIL line like any other fault.
if {![info exists spare_route_inside]} {
  set spare_route_inside 1
  if {[catch {source [info script]} message]} {
    puts "SPARE ROUTE FAIL error: $message"
    exit 1
  }
  exit 0
}

# ============================================================================
# Inputs
# ============================================================================

proc fail {message} {
  puts "SPARE ROUTE FAIL $message"
  exit 1
}

foreach name {SPARE_DB ECO_PATCH} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "$name is not set or names no file"
  }
}
if {![file exists flow/eco_flops.tcl]} {
  fail "flow/eco_flops.tcl not found; run from the project's root"
}
read_db $::env(SPARE_DB)
source flow/eco_flops.tcl
set eco_flops {}
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
puts "Database: $::env(SPARE_DB)"
puts "Patch:    $::env(ECO_PATCH)"

# Test fault, planted in memory only: no_reset gives every new register the
# nearest free spare flop that has no reset.
set fault [expr {[info exists ::env(SPARE_ROUTE_FAULT)] ? $::env(SPARE_ROUTE_FAULT) : ""}]

set faults {}
proc note_fault {message} {
  lappend ::faults $message
}

proc um {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

proc kind {inst} {
  return [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
}

proc group {name} {
  return [expr {[regexp {^spare_([a-z_]+?)_[0-9]+$} $name -> group] ? $group : ""}]
}

# A spare is free while its inputs sit on tie nets and its output drives
# nothing but a scan input.
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {CLK SCD SCE}} {
      if {$net eq "NULL" || ![string match spare_*_tie_*_* [$net getName]]} { return 0 }
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SCD"} { return 0 }
      }
    }
  }
  return 1
}

set spares {}
foreach inst [$block getInsts] {
  set name [eco_bare_name $inst]
  if {[string match spare_* $name] && ![string match spare_*_tie_* $name]} { lappend spares $inst }
}
if {$spares eq {}} { fail "the database has no spares" }

# ============================================================================
# Gates of the patch on spare kinds
# ============================================================================

set needed [dict create]
foreach entry $eco_cells {
  dict incr needed [string map {sky130_fd_sc_hd__ {}} [lindex $entry 1]]
}
set free_in_group [dict create]
set free_elsewhere [dict create]
foreach inst $spares {
  if {![is_free $inst]} { continue }
  if {[group [eco_bare_name $inst]] eq "eco"} {
    dict incr free_in_group [kind $inst]
  } else {
    dict incr free_elsewhere [kind $inst]
  }
}

puts ""
puts [format "%-16s %6s %10s %8s" kind gates "ECO group" islands]
dict for {cell count} $needed {
  set group_count [expr {[dict exists $free_in_group $cell] ? [dict get $free_in_group $cell] : 0}]
  set island_count [expr {[dict exists $free_elsewhere $cell] ? [dict get $free_elsewhere $cell] : 0}]
  puts [format "%-16s %6d %10d %8d" $cell $count $group_count $island_count]
  if {$count > $group_count + $island_count} {
    note_fault "the patch needs $count $cell, the base has [expr {$group_count + $island_count}] free"
  }
}
set taken_spares [dict create {*}$eco_spares]
foreach entry $eco_cells {
  lassign $entry gate master
  if {![dict exists $taken_spares $gate]} {
    note_fault "the patch gives gate $gate no spare"
    continue
  }
  set inst [$block findInst [dict get $taken_spares $gate]]
  if {$inst eq "NULL"} {
    note_fault "gate $gate takes [dict get $taken_spares $gate], which the base lacks"
  } elseif {[[$inst getMaster] getName] ne $master || ![is_free $inst]} {
    note_fault "gate $gate takes [eco_bare_name $inst], a [kind $inst] that is taken or not a [lindex $entry 1]"
  }
}
puts "Gates of the patch: [llength $eco_cells] on [dict size $needed] kinds"

# ============================================================================
# New registers
# ============================================================================

if {$fault eq "no_reset"} {
  set planted {}
  foreach entry $eco_flops {
    lassign $entry name spare master clock_port
    set target [$block findInst $spare]
    set best ""
    foreach inst $spares {
      if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm RESET_B] ne "NULL" || ![is_free $inst]} { continue }
      if {$best eq "" || [eco_gap $inst $target] < [eco_gap $best $target]} { set best $inst }
    }
    if {$best eq ""} { fail "fault no_reset: no spare flop without a reset" }
    lappend planted [list $name [eco_bare_name $best] $master $clock_port]
  }
  set eco_flops $planted
  puts "Fault planted: $fault"
} elseif {$fault ne ""} {
  fail "unknown SPARE_ROUTE_FAULT $fault"
}
if {$eco_flops eq {}} { note_fault "the patch maps no new register onto a spare flop" }

# Reset of a flop master: its clear pin, or none
proc reset_pin {master} {
  foreach pin {RESET_B RESET SET_B SET} {
    if {[$master findMTerm $pin] ne "NULL"} { return $pin }
  }
  return none
}

puts ""
puts [format "%-44s %-10s %-20s %-10s %-9s %s" register kind spare "spare kind" clock reset]
set reset_of [dict create]
foreach entry $eco_registers {
  lassign $entry name pin reference
  if {$pin eq "RESET_B"} { dict set reset_of $name $reference }
}
foreach entry $eco_flops {
  lassign $entry name spare master clock_port
  set inst [$block findInst $spare]
  set new_master [$db findMaster $master]
  if {$inst eq "NULL" || $new_master eq "NULL"} {
    note_fault "register $name: the base has no spare $spare or no cell $master"
    continue
  }
  set new_reset [reset_pin $new_master]
  set spare_reset [reset_pin [$inst getMaster]]
  set reset_net none
  if {[dict exists $reset_of $spare]} {
    lassign [dict get $reset_of $spare] type object pin
    if {$type eq "pin"} {
      set reset_net [[[$block findInst $object] findITerm $pin] getNet]
      set reset_net [expr {$reset_net eq "NULL" ? "none" : [$reset_net getName]}]
    } else {
      set reset_net "$type $object"
    }
  }
  puts [format "%-44s %-10s %-20s %-10s %-9s %s on %s" $name [string map {sky130_fd_sc_hd__ {}} $master] $spare \
    [kind $inst] $clock_port $new_reset $reset_net]
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
    note_fault "$spare is no flop"
  }
  if {$spare_reset ne $new_reset} {
    note_fault "$spare has reset $spare_reset, register $name has $new_reset"
  }
  if {![is_free $inst]} { note_fault "$spare is taken in the base" }
  if {$new_reset ne "none" && $reset_net eq "none"} { note_fault "the patch connects no reset to $spare" }
}

# ============================================================================
# Reset spares about the register port
# ============================================================================

set port_flops [lmap inst [$block getInsts] {
  if {![string match u_register_port.* [eco_bare_name $inst]] || [$inst findITerm CLK] eq "NULL"} continue
  set inst
}]
if {$port_flops eq {}} { fail "the database has no flop of u_register_port" }

set reach_um 500
set rows {}
foreach inst $spares {
  if {[$inst findITerm RESET_B] eq "NULL" || ![is_free $inst]} { continue }
  set gap [tcl::mathfunc::min {*}[lmap flop $port_flops { eco_gap $inst $flop }]]
  if {$gap > $reach_um * $dbu} { continue }
  lassign [$inst getLocation] x y
  lappend rows [list $gap [eco_bare_name $inst] [kind $inst] $x $y [[[$inst findITerm CLK] getNet] getName]]
}
puts ""
puts "Free reset spares within $reach_um um of a flop of u_register_port:"
puts [format "%-22s %-10s %-18s %10s  %s" spare kind "place um" "gap um" "clock leaf"]
foreach row [lsort -real -index 0 $rows] {
  lassign $row gap name cell x y leaf
  puts [format "%-22s %-10s %-18s %10s  %s" $name $cell "([um $x], [um $y])" [um $gap] $leaf]
}
if {$rows eq {}} { note_fault "no free reset spare within $reach_um um of u_register_port" }

# ============================================================================
# Clock leaves of the new registers
# ============================================================================

puts ""
puts [format "%-22s %-9s %-28s %8s" spare clock "nearest leaf" "gap um"]
foreach entry $eco_flops {
  lassign $entry name spare master clock_port
  set inst [$block findInst $spare]
  if {$inst eq "NULL"} { continue }
  lassign [eco_nearest_leaf $inst $clock_port] leaf gap
  puts [format "%-22s %-9s %-28s %8s" $spare $clock_port [$leaf getName] [um $gap]]
  if {[eco_source_port [[$inst findITerm CLK] getNet]] eq $clock_port} {
    note_fault "$spare is on $clock_port already"
  }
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
puts "SPARE ROUTE PASS [llength $eco_cells] gates and [llength $eco_flops] flops on free spares of their kinds"
