# ============================================================================
# eco_flops.tcl : clock leaves and scan chains for spare flops
# ============================================================================

set eco_sync_first_stage *sync*.stage1*

proc eco_bare_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc eco_inputs {inst} {
  return [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue; set iterm }]
}

proc eco_outputs {inst} {
  return [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue; set iterm }]
}

proc eco_is_repeater {inst} {
  return [regexp {__(buf|bufbuf|clkbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv|clkinvlp|bufinv)\w*_[0-9]+$} \
    [[$inst getMaster] getName]]
}

proc eco_is_inverter {inst} {
  return [regexp {__(inv|clkinv|clkinvlp|bufinv)_} [[$inst getMaster] getName]]
}

# Place of an instance or port, in database units
proc eco_point {object} {
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [$object getLocation]
}

proc eco_gap {first second} {
  lassign [eco_point $first] x0 y0
  lassign [eco_point $second] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Input port behind a net, through repeaters and the clock pin of clock gates
proc eco_source_port {net} {
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driving [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $driving] != 1} { return "" }
    set inst [[lindex $driving 0] getInst]
    if {[$inst findITerm GATE] ne "NULL" || [$inst findITerm GATE_N] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {![eco_is_repeater $inst]} { return "" }
    set net [[lindex [eco_inputs $inst] 0] getNet]
  }
  return ""
}

# Nets of a clock port's tree, before any clock gate, that reach flop clock
# pins
proc eco_clock_leaves {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "eco: no clock port $port" }
  set queue [list [$bterm getNet]]
  set leaves {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[$inst findITerm GATE] ne "NULL" || [$inst findITerm GATE_N] ne "NULL"} { continue }
      if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm Q] ne "NULL"} {
        incr flops
      } elseif {[eco_is_repeater $inst] && ![eco_is_inverter $inst]} {
        foreach output [eco_outputs $inst] { lappend queue [$output getNet] }
      }
    }
    if {$flops > 0} { lappend leaves $net }
  }
  return $leaves
}

# Leaf of a port's tree nearest an instance, by the nearest flop clock pin or
# driver on the leaf: {net distance}
proc eco_nearest_leaf {inst port} {
  set best ""
  set best_gap inf
  foreach net [eco_clock_leaves $port] {
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other eq $inst || !([$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "CLK")} { continue }
      set gap [eco_gap $inst $other]
      if {$gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
  }
  if {$best eq ""} { error "eco: the tree of $port has no leaf" }
  return [list $best $best_gap]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Flops and scan output ports that a net reaches through repeaters, which
# repair puts on scan paths for hold and load
proc eco_scan_targets {net} {
  set targets {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend targets $inst
    } elseif {[eco_is_repeater $inst]} {
      foreach output [eco_outputs $inst] { lappend targets {*}[eco_scan_targets [$output getNet]] }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend targets $bterm }
  }
  return $targets
}

# Loads of a net that lead on to a scan input: {load target}
proc eco_scan_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list $iterm $inst]
    } elseif {[eco_is_repeater $inst]} {
      foreach output [eco_outputs $inst] {
        foreach target [eco_scan_targets [$output getNet]] { lappend found [list $iterm $target] }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list $bterm $bterm]
    }
  }
  return $found
}

# Every chain from its scan input: a list of stages {load target}, where
# the load is the pin on the previous stage's net that leads to the target,
# and the last target is the scan output port
proc eco_scan_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set index 0} {[$block findBTerm scan_in\[$index\]] ne "NULL"} {incr index} {
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    set stages {}
    set seen [dict create]
    while 1 {
      if {$net eq "NULL"} { error "eco: chain $index is open after [llength $stages] stages" }
      set next [eco_scan_next $net]
      if {[llength $next] != 1} {
        set names [lmap entry $next { set target [lindex $entry 1]
          expr {[string match *dbBTerm* $target] ? [$target getName] : [eco_bare_name $target]} }]
        error "eco: chain $index: after [llength $stages] stages the scan path from [$net getName] reaches\
          [llength $next] scan inputs ([join $names {, }])"
      }
      lassign [lindex $next 0] load target
      lappend stages [list $load $target]
      if {[string match *dbBTerm* $target]} {
        if {[$target getName] ne "scan_out\[$index\]"} { error "eco: chain $index ends at [$target getName]" }
        break
      }
      if {[dict exists $seen $target]} { error "eco: chain $index loops at [eco_bare_name $target]" }
      dict set seen $target 1
      set net [[$target findITerm Q] getNet]
    }
    lappend chains $stages
  }
  if {[llength $chains] == 0} { error "eco: the database has no scan_in port" }
  return $chains
}

proc eco_chain_flops {stages} {
  return [lmap stage [lrange $stages 0 end-1] { lindex $stage 1 }]
}

# Faults against the rules of scan stitching: every scan flop on one chain,
# one clock a chain, a synchronizer's stages adjacent, scan enable from its
# port
proc eco_scan_faults {chains} {
  global eco_sync_first_stage
  set faults {}
  set chain_of [dict create]
  set index 0
  foreach stages $chains {
    set flops [eco_chain_flops $stages]
    set clocks {}
    foreach inst $flops {
      if {[dict exists $chain_of $inst]} {
        lappend faults "[eco_bare_name $inst] is on chains [dict get $chain_of $inst] and $index"
      }
      dict set chain_of $inst $index
      set clock [eco_source_port [[$inst findITerm CLK] getNet]]
      if {$clock ni $clocks} { lappend clocks $clock }
      if {[eco_source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
        lappend faults "[eco_bare_name $inst]/SCE is not on scan_en"
      }
    }
    if {[llength $clocks] != 1} { lappend faults "chain $index runs on clocks {$clocks}" }
    for {set position 0} {$position < [llength $flops]} {incr position} {
      set inst [lindex $flops $position]
      if {![string match $eco_sync_first_stage [eco_bare_name $inst]]} { continue }
      set second {}
      foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
          lappend second [$iterm getInst]
        }
      }
      if {[llength $second] != 1 || [lindex $flops [expr {$position + 1}]] ne [lindex $second 0]} {
        lappend faults "synchronizer stage [eco_bare_name $inst] is not followed by its second stage in chain $index"
      }
    }
    incr index
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL" && ![dict exists $chain_of $inst]} {
      lappend faults "[eco_bare_name $inst] is on no chain"
    }
  }
  return $faults
}
