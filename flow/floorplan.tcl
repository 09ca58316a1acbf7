# ============================================================================
# floorplan.tcl : die, rows, SRAM columns and keep-outs
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set target_utilization 0.46
set min_inset          10.0
set slot_width         60.0
set halo               5.0
set east_region_width  300.0
set channel_tile       6.9
set channel_offset     0.8
set channel_tolerance  0.1

set site       [[lindex [$db getLibs] 0] findSite unithd]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set tap_master [$db findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
set tap_pitch  28.0

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
# Flops are counted at the size of their scan twins, which replace them below.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set twin [$db findMaster [string map {__df __sdf __edf __sedf} [$master getName]]]
  if {$twin ne "NULL"} { set master $twin }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set sram_master [$db findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set sram_width  [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set macro_area  [expr {[llength $macros] * $sram_width * $sram_height}]

# Taps fill the share tap_fraction of every row that is not under a macro.
# Placement repair adds placement_growth to the cell area, as measured on the
# first placed netlist (436,280 to 452,956 um2).
#
# The outline was frozen with the RTL, so it is derived from the cell area of
# the netlist at the freeze, not from the present one. Netlists after the
# freeze (the clock gates of the power recovery) keep the die, the core and
# the pin positions.
set frozen_cell_area 388017.0
set tap_fraction     [expr {[$tap_master getWidth] / double($dbu) / $tap_pitch}]
set placement_growth 1.038
set core_area [expr {($frozen_cell_area * $placement_growth + $macro_area * (1.0 - $tap_fraction)) \
                     / ($target_utilization - $tap_fraction)}]

# ----------------------------------------------------------------------------
# Core height from the channel alignment
# ----------------------------------------------------------------------------
# Rows start on multiples of the row height from the die corner, and both
# channel edges must lie channel_offset above a routing tile line. Only a few
# pairs of bottom and top row lines qualify, so the one with the smallest 5:1
# die is taken and the spare height goes to the insets. Every inset is at
# least min_inset, which leaves room to tie clk1 and addr1 on the SRAMs' outer
# edges.
proc tile_error {y} {
  set error [expr {fmod($y - $::channel_offset, $::channel_tile)}]
  if {$error < 0} { set error [expr {$error + $::channel_tile}] }
  if {$error > $::channel_tile / 2} { set error [expr {$error - $::channel_tile}] }
  return $error
}

set best {}
set first_line [expr {int(ceil($min_inset / $row_height))}]
set top_guess  [expr {int(sqrt($core_area / 5.0) / $row_height)}]
for {set bottom_line $first_line} {$bottom_line < $first_line + 60} {incr bottom_line} {
  set bottom [expr {$bottom_line * $row_height}]
  if {abs([tile_error [expr {$bottom + $sram_height}]]) > $channel_tolerance + 1e-6} { continue }
  for {set top_line [expr {$top_guess - 40}]} {$top_line < $top_guess + 160} {incr top_line} {
    set top [expr {$top_line * $row_height}]
    if {abs([tile_error [expr {$top - $sram_height}]]) > $channel_tolerance + 1e-6} { continue }

    set core_height [expr {$top - $bottom}]
    set sites       [expr {int(ceil($core_area / $core_height / $site_width))}]
    set core_width  [expr {$sites * $site_width}]
    set die_height  [expr {max(($core_width + 2 * ($min_inset + $site_width)) / 5.0, $top + $min_inset)}]
    set die_height  [expr {ceil($die_height * 100.0) / 100.0}]
    set die_width   [expr {5.0 * $die_height}]
    set left [expr {floor(($die_width - $core_width) / 2.0 / $site_width) * $site_width}]
    if {$left < $min_inset} { continue }

    set area [expr {$die_width * $die_height}]
    if {$best eq {} || $area < [lindex $best 0]} {
      set best [list $area [expr {$top_line - $bottom_line}] $sites $bottom $left $die_width $die_height]
    }
  }
}
if {$best eq {}} {
  error "no row lines put both channel edges within $channel_tolerance um of the routing tiles"
}
lassign $best die_area rows sites core_bottom core_left die_width die_height

set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set core_right  [expr {$core_left + $core_width}]
set core_top    [expr {$core_bottom + $core_height}]

initialize_floorplan -site unithd \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
make_tracks li1  -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# SRAM columns
# ----------------------------------------------------------------------------
# Four columns, each with a slot on its west side for port 0's control pins.
# The north macro is in R0 and the south one in MX, so that port 0's data
# pins of both face the channel.
proc find_sram {pattern} {
  set found {}
  foreach inst $::macros {
    if {[string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "expected one SRAM matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc site_ceil {x} {
  return [expr {ceil($x / $::site_width - 1e-6) * $::site_width}]
}

set hist_column  [site_ceil [expr {$core_left + $slot_width}]]
set hist_column2 [site_ceil [expr {$hist_column + $sram_width + $slot_width}]]
set snap_column  [site_ceil [expr {$hist_column2 + $sram_width + $slot_width}]]
set beam_column  [site_ceil [expr {$core_right - $east_region_width - $sram_width}]]
set columns [list \
  $hist_column  *u_hist0* *u_hist1* \
  $hist_column2 *u_hist2* *u_hist3* \
  $snap_column  *u_snap0* *u_snap1* \
  $beam_column  *u_beam0* *u_beam1*]

set north_y [expr {$core_top - $sram_height}]
foreach {x north south} $columns {
  place_macro -macro_name [[find_sram $north] getName] -location [list $x $north_y] -orientation R0 -exact
  place_macro -macro_name [[find_sram $south] getName] -location [list $x $core_bottom] -orientation MX -exact
  # The slot blockages are soft because the checker rejects the slot rows'
  # taps under a partial one (DPL-9532).
  foreach y [list $north_y $core_bottom] {
    create_blockage -region [list [expr {$x - $slot_width + $halo}] $y [expr {$x - $halo}] [expr {$y + $sram_height}]] \
      -soft
  }
}

foreach inst $macros {
  if {![$inst isPlaced]} {
    error "SRAM [$inst getName] has no column"
  }
  $inst setPlacementStatus FIRM
}

puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
  $die_width $die_height $core_width $core_height $core_left $core_bottom]
puts [format "floorplan: cells %.0f um2 with scan (%.0f at the freeze), macros %.0f um2, core %.0f um2" \
  $cell_area $frozen_cell_area $macro_area [expr {$core_width * $core_height}]]
puts [format "floorplan: channel edges at %.3f and %.3f um, tile error %.3f and %.3f um" \
  [expr {$core_bottom + $sram_height}] $north_y \
  [tile_error [expr {$core_bottom + $sram_height}]] [tile_error $north_y]]
