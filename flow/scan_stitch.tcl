# ============================================================================
# scan_stitch.tcl : scan chains by clock domain and location
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core_chains      8
set sync_first_stage *sync*.stage1*
set band_height      [expr {40.0 * $dbu}]

# ----------------------------------------------------------------------------
# Clock domain of a flop
# ----------------------------------------------------------------------------
# A clock net is followed back through buffers, inverters and clock gates to
# the port that drives it.
proc clock_root {net} {
  global clock_root_of
  if {[info exists clock_root_of($net)]} { return $clock_root_of($net) }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set driver [$iterm getInst]
      set inputs {}
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs [[$input getMTerm] getName] [$input getNet]
        }
      }
      if {[dict exists $inputs CLK]} {
        set root [clock_root [dict get $inputs CLK]]
      } elseif {[dict size $inputs] == 1} {
        set root [clock_root [lindex $inputs 1]]
      } else {
        error "clock net [$net getName] is driven by [$driver getName], which is no buffer or clock gate"
      }
    }
  }
  if {$root eq ""} { error "clock net [$net getName] has no driver" }
  set clock_root_of($net) $root
  return $root
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Scan flops by domain
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} { continue }
  lappend flops $inst
  dict lappend domain_flops [clock_root [[$inst findITerm CLK] getNet]] $inst
}
if {[lsort [dict keys $domain_flops]] ne {clk_core clk_reg}} {
  error "scan flops on clocks [dict keys $domain_flops], not on clk_core and clk_reg alone"
}

# A synchronizer's first stage is linked straight to its second stage, so
# that its output never reaches a flop of the chain other than that stage.
set second_stage_of {}
foreach inst $flops {
  if {![string match $sync_first_stage [$inst getName]]} { continue }
  set second {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] in $flops} { lappend second [$iterm getInst] }
  }
  if {[llength $second] != 1} {
    error "synchronizer stage [$inst getName] does not drive exactly one flop"
  }
  dict set second_stage_of $inst [lindex $second 0]
}
set second_stages [dict values $second_stage_of]

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# The flops of a domain are split by x into equal chains. Within a chain they
# are taken in bands of band_height, alternating in x, from south to north.
proc location_order {insts} {
  global band_height
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

proc chain_groups {insts count} {
  set by_x [lsort -integer -index 0 [lmap inst $insts { list [lindex [$inst getLocation] 0] $inst }]]
  set size [expr {int(ceil([llength $by_x] / double($count)))}]
  set groups {}
  for {set first 0} {$first < [llength $by_x]} {incr first $size} {
    lappend groups [lmap entry [lrange $by_x $first [expr {$first + $size - 1}]] { lindex $entry 1 }]
  }
  return $groups
}

set chains {}
foreach {domain count} [list clk_core $core_chains clk_reg 1] {
  set heads [lmap inst [dict get $domain_flops $domain] { if {$inst in $second_stages} continue; set inst }]
  foreach group [chain_groups $heads $count] {
    set chain {}
    foreach inst [location_order $group] {
      lappend chain $inst
      if {[dict exists $second_stage_of $inst]} { lappend chain [dict get $second_stage_of $inst] }
    }

    # The scan output takes over the last flop's output net, so that flop
    # must drive no port and belong to no synchronizer.
    for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
      set inst [lindex $chain $last]
      if {[dict exists $second_stage_of $inst] || $inst in $second_stages} { continue }
      if {[[$inst findITerm Q] getNet] ne "NULL" && [[[$inst findITerm Q] getNet] getBTerms] ne {}} { continue }
      break
    }
    if {$last < 0} { error "no flop of a $domain chain can drive its scan output" }
    lappend chains [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
  }
}
if {[llength $chains] != $core_chains + 1} {
  error "[llength $chains] chains formed, [expr {$core_chains + 1}] expected"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set scan_enable [port_net scan_en]
foreach inst $flops {
  [$inst findITerm SCE] connect $scan_enable
}

set index 0
foreach chain $chains {
  set previous [port_net scan_in\[$index\]]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [pin_net $inst Q]
  }

  # The scan output was tied low in the netlist. Its tie is removed and the
  # port moves to the last flop's output.
  set scan_out [$block findBTerm scan_out\[$index\]]
  set tied_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied_net ne "NULL" && [llength [$tied_net getBTerms]] == 0} {
    set loads [lmap iterm [$tied_net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {$loads eq {}} {
      foreach iterm [$tied_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$tie getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { incr used }
        }
        if {$used == 0} { odb::dbInst_destroy $tie }
      }
      odb::dbNet_destroy $tied_net
    }
  }
  puts "scan_stitch: chain $index on [clock_root [[[lindex $chain 0] findITerm CLK] getNet]], [llength $chain] flops"
  incr index
}
