# ============================================================================
# handoff_abstract.tcl : LEF abstract and pin order of the block
# ============================================================================

set_thread_count 4

set out $::env(HANDOFF_OUT)

read_db $::env(HANDOFF_DB)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Signals use met1 to met4 over the whole die and met5 carries the straps,
# so each layer is blocked over the die and only the pins stay open.
write_abstract_lef -bloat_occupied_layers $out/sabha_bf.lef

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set sides {}
      if {[$box xMin] == [$die xMin]} { lappend sides west }
      if {[$box xMax] == [$die xMax]} { lappend sides east }
      if {[$box yMin] == [$die yMin]} { lappend sides south }
      if {[$box yMax] == [$die yMax]} { lappend sides north }
      if {[llength $sides] != 1} {
        error "pin [$bterm getName] touches [llength $sides] die edges"
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set along [expr {$sides in {west east} ? $y : $x}]
      set rank  [lsearch {north east south west} $sides]
      lappend rows [list $rank $along $sides [$bterm getName] [[$box getTechLayer] getName] $x $y]
    }
  }
}

# Each edge is listed from its low end, north and south from west to east,
# west and east from south to north.
set rows [lsort -real -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

set pin_file [open $out/sabha_bf_pins.csv w]
puts $pin_file "pin,side,layer,x_um,y_um"
foreach row $rows {
  lassign $row rank along side name layer x y
  puts $pin_file [format "%s,%s,%s,%.3f,%.3f" $name $side $layer $x $y]
}
close $pin_file
puts "handoff: [llength $rows] signal pin shapes in the pin order"
