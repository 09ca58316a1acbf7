# ============================================================================
# spares.tcl : spare cells and the revision ties, after global placement
# ============================================================================

source [file dirname [info script]]/spare_plan.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]
set core  [$block getCoreArea]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]

proc bare_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc quantile {values fraction} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

proc kit_master {kind} {
  global db spare_prefix
  set master [$db findMaster $spare_prefix$kind]
  if {$master eq "NULL"} { error "spares: no cell $spare_prefix$kind" }
  return $master
}

# Anchor of a group: the quantiles of its registers' places
proc anchor {pattern fraction_x fraction_y} {
  global block
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![regexp $pattern [bare_name $inst]]} { continue }
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {$xs eq {}} { error "spares: no instance matches $pattern" }
  return [list [quantile $xs $fraction_x] [quantile $ys $fraction_y]]
}

# ----------------------------------------------------------------------------
# Clock of the spare flops
# ----------------------------------------------------------------------------
# The ungated core clock, whose tree gives every spare flop a leaf of its own
# choosing. Scan stitching joins them to the chains by place.
set clock_net [[$block findBTerm clk_core] getNet]
if {$clock_net eq "NULL"} { error "spares: clk_core has no net" }

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
set spare_total 0
set spare_area  0
foreach {group pattern fraction_x fraction_y kinds} $spare_groups {
  lassign [anchor $pattern $fraction_x $fraction_y] anchor_x anchor_y

  # Kinds taken in turn, so that every kind is spread over the group
  set remaining [dict create {*}$kinds]
  set sequence {}
  while {[dict size $remaining] > 0} {
    foreach kind [dict keys $remaining] {
      lappend sequence $kind
      dict incr remaining $kind -1
      if {[dict get $remaining $kind] == 0} { dict unset remaining $kind }
    }
  }

  # A tie cell leads every share of spares
  set placed {}
  set index 0
  foreach kind $sequence {
    if {$index % $spare_tie_share == 0} { lappend placed conb_1 }
    lappend placed $kind
    incr index
  }

  set group_area 0
  foreach kind $placed {
    set master [kit_master $kind]
    set group_area [expr {$group_area + [$master getWidth] * [$master getHeight]}]
  }
  set side [expr {int(sqrt($group_area / $spare_fill))}]
  set x0 [expr {max([$core xMin], min($anchor_x - $side / 2, [$core xMax] - $side))}]
  set y0 [expr {max([$core yMin], min($anchor_y - $side / 2, [$core yMax] - $side))}]
  set x $x0
  set y $y0

  set tie_index 0
  set cell_index 0
  set untouched {}
  foreach kind $placed {
    set master [kit_master $kind]
    if {$kind eq "conb_1"} {
      set name "spare_${group}_tie_$tie_index"
      incr tie_index
    } else {
      set name "spare_${group}_$cell_index"
      incr cell_index
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED

    if {$kind eq "conb_1"} {
      set tie_low  [odb::dbNet_create $block "${name}_low"]
      set tie_high [odb::dbNet_create $block "${name}_high"]
      [$inst findITerm LO] connect $tie_low
      [$inst findITerm HI] connect $tie_high
      lappend untouched $inst
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm D] connect $tie_low
      if {[$inst findITerm RESET_B] ne "NULL"} { [$inst findITerm RESET_B] connect $tie_high }
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $tie_low }
      }
      lappend untouched $inst
    }

    set x [expr {$x + 2 * [$master getWidth]}]
    if {$x > $x0 + $side} {
      set x $x0
      set y [expr {$y + 2 * $row_height}]
    }
    incr spare_total
  }

  # Tie nets that drive nothing are dropped, and the rest kept from repair.
  foreach net [$block getNets] {
    if {![string match "spare_${group}_tie_*" [$net getName]]} { continue }
    if {[llength [$net getITerms]] < 2} {
      odb::dbNet_destroy $net
    } else {
      $net setDoNotTouch 1
    }
  }
  foreach inst $untouched {
    $inst setDoNotTouch 1
  }

  set spare_area [expr {$spare_area + $group_area}]
  puts [format "spares: group %-16s %3d cells and %2d ties at (%.0f, %.0f) um, %.0f um2" $group $cell_index \
    $tie_index [expr {double($anchor_x) / $dbu}] [expr {double($anchor_y) / $dbu}] \
    [expr {double($group_area) / $dbu / $dbu}]]
}
puts [format "spares: %d cells with their ties, %.0f um2" $spare_total [expr {double($spare_area) / $dbu / $dbu}]]

# ----------------------------------------------------------------------------
# Revision ties
# ----------------------------------------------------------------------------
# One row beside the read data registers of the register file, so that a
# revision's metal change stays short.
set revision_ties {}
foreach inst [$block getInsts] {
  if {[regexp {^u_register_file\.u_revision\.g_bit\[([0-9])\]\.u_tie$} [bare_name $inst] -> bit]} {
    lappend revision_ties [list $bit $inst]
  }
}
if {[llength $revision_ties] != 8} {
  error "spares: [llength $revision_ties] revision ties found, 8 expected"
}
lassign [anchor {^u_register_file\.core_rdata\[[0-7]\]} 0.5 0.5] anchor_x anchor_y
set x $anchor_x
foreach entry [lsort -integer -index 0 $revision_ties] {
  set inst [lindex $entry 1]
  $inst setLocation $x $anchor_y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  set x [expr {$x + 3 * [[$inst getMaster] getWidth]}]
}
puts [format "spares: revision ties at (%.0f, %.0f) um" [expr {double($anchor_x) / $dbu}] \
  [expr {double($anchor_y) / $dbu}]]
