# ============================================================================
# pins.tcl : pin sides from the data flow
# ============================================================================

proc port_names {pattern} {
  set names [lmap port [get_ports $pattern] { get_full_name $port }]
  if {$names eq {}} { error "no port matches $pattern" }
  return $names
}

set channel_bottom [expr {$core_bottom + $sram_height + $halo}]
set channel_top    [expr {$north_y - $halo}]
set lanes_west     [expr {$snap_column + $sram_width + $halo}]
set lanes_east     [expr {$beam_column - $slot_width}]
set beam_east      [expr {$beam_column + $sram_width + $halo}]

# Stave stream on the west edge, at the channel
set_io_pin_constraint -pin_names [port_names stave_*] -region left:$channel_bottom-$channel_top

# Beam stream on the south edge, east of the beam column
set_io_pin_constraint -pin_names [port_names beam_*] -region bottom:$beam_east-$core_right

# Register port, clocks, resets and test on the north edge over the lanes
set north_ports [concat [port_names reg_*] [port_names clk_*] [port_names rst_*] [port_names scan_*]]
set_io_pin_constraint -pin_names $north_ports -region top:$lanes_west-$lanes_east

place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 10
