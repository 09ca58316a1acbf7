# ============================================================================
# sram_capture.tcl : read capture registers at the SRAM data pins
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set capture_rows 4

# ----------------------------------------------------------------------------
# Blocked areas
# ----------------------------------------------------------------------------
# Macros, and the taps, which are fixed before placement. The rows already
# stop at each macro's halo.
proc capture_keepouts {} {
  global block
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} { continue }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# ----------------------------------------------------------------------------
# Capture register of one data pin
# ----------------------------------------------------------------------------
# The register is the only load of the pin's net, through its D pin.
proc capture_register {macro iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  set loads {}
  foreach load [$net getITerms] {
    if {[$load getInst] eq $macro || ![$load isInputSignal]} { continue }
    lappend loads $load
  }
  if {$loads eq {}} { return "" }
  set load [lindex $loads 0]
  set name "[$macro getName]/[[$iterm getMTerm] getName]"
  if {[llength $loads] != 1 || [[$load getMTerm] getName] ne "D" \
      || [[$load getInst] findITerm CLK] eq "NULL"} {
    error "$name drives [llength $loads] pins, and not the D pin of one register alone"
  }
  if {[llength [$net getBTerms]] != 0} {
    error "$name also drives a port"
  }
  return [$load getInst]
}

# ----------------------------------------------------------------------------
# Rows next to each macro's data edge
# ----------------------------------------------------------------------------
proc rows_facing {macro} {
  global block capture_rows
  set box [$macro getBBox]
  set facing {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} { continue }
    if {[$macro getOrient] eq "R0"} {
      if {[$row_box yMax] > [$box yMin]} { continue }
      set distance [expr {[$box yMin] - [$row_box yMax]}]
    } else {
      if {[$row_box yMin] < [$box yMax]} { continue }
      set distance [expr {[$row_box yMin] - [$box yMax]}]
    }
    lappend facing [list $distance $row]
  }
  set facing [lsort -integer -index 0 $facing]
  set rows {}
  foreach entry $facing {
    set row [lindex $entry 1]
    set y [[$row getBBox] yMin]
    if {[lsearch -exact [lmap r $rows {[$r getBBox] yMin}] $y] < 0} { lappend rows $row }
    if {[llength $rows] == $capture_rows} { break }
  }
  return $rows
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Each register takes the free site nearest to its pin, in the first row
# below a north macro or above a south one, or failing that in the next rows.
# It is then set FIRM, and its net kept from repair, so that nothing comes
# between the pin and the register.
set keepouts [capture_keepouts]
set captured 0
set longest  0.0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} { continue }
  set rows [rows_facing $macro]
  if {$rows eq {}} { error "no rows face the data pins of [$macro getName]" }
  set macro_captured 0

  foreach iterm [$macro getITerms] {
    if {![string match {dout0*} [[$iterm getMTerm] getName]]} { continue }
    set register [capture_register $macro $iterm]
    if {$register eq ""} { continue }

    set pin_box   [$iterm getBBox]
    set pin_x     [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y     [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set width     [[$register getMaster] getWidth]
    set height    [[$register getMaster] getHeight]
    set placed    0
    foreach row $rows {
      set row_box    [$row getBBox]
      set site_width [[$row getSite] getWidth]
      set origin     [$row_box xMin]
      set y          [$row_box yMin]
      set first_site [expr {round(($pin_x - $width / 2.0 - $origin) / double($site_width))}]
      for {set step 0} {$step < 40 && !$placed} {incr step} {
        foreach offset [list $step [expr {-$step}]] {
          set x [expr {$origin + ($first_site + $offset) * $site_width}]
          set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
          if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} { continue }
          set free 1
          foreach keepout $keepouts {
            if {[boxes_overlap $box $keepout]} { set free 0; break }
          }
          if {!$free} { continue }
          $register setOrient [$row getOrient]
          $register setLocation $x $y
          $register setPlacementStatus FIRM
          lappend keepouts $box
          set placed 1
          break
        }
      }
      if {$placed} { break }
    }
    if {!$placed} {
      error "no free site near [$macro getName]/[[$iterm getMTerm] getName] for [$register getName]"
    }

    set distance [expr {(abs($x + $width / 2.0 - $pin_x) + abs($y + $height / 2.0 - $pin_y)) / $dbu}]
    set longest [expr {max($longest, $distance)}]
    [$iterm getNet] setDoNotTouch 1
    incr macro_captured
  }
  if {$macro_captured == 0} { error "no data pin of [$macro getName] drives a capture register" }
  incr captured $macro_captured
}
puts [format "sram_capture: %d capture registers placed at their dout0 pins, farthest %.1f um" \
  $captured $longest]
