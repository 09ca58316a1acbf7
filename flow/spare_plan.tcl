# ============================================================================
# spare_plan.tcl : spare cell groups, places and kinds
# ============================================================================

# A group stands at a quantile of its anchor registers' places (x, then y),
# named by the bare instance name. The ECO group holds half as much again of
# every kind as synthesis maps the focus sequencer patch onto the group's
# kinds at 10 ns, rounded up: on the sequencer of release 2.0, whose zone
# select is one-hot, that takes mostly two-input NAND and AND gates, and two
# of the kinds are kept in small numbers so that the mapping keeps them. Its
# gates have twice the drive of the patch's, since a spare stands farther
# from its loads than a placed gate:
# with drive 1 the complex gates' outputs missed the slew limit at ss in a
# trial. The islands hold a mix for a small patch anywhere along the strip.
set spare_prefix sky130_fd_sc_hd__

set spare_eco_kinds {
  a221oi_2      30
  a22o_2        35
  o22ai_2        2
  o2bb2ai_2      4
  inv_2          6
  nand2_2       89
  and2_4        33
  and3_4         8
  buf_4         30
  buf_8         11
  dlygate4sd3_1  6
  sdfxtp_1       2
  sdfrtp_1       1
}

set spare_island_kinds {
  nand2_1        5
  nor2_1         4
  inv_2          5
  a21oi_1        3
  o21ai_1        3
  mux2_1         3
  xor2_1         3
  buf_4          3
  dlygate4sd3_1  2
  sdfxtp_1       1
  sdfrtp_1       1
}

#   group             anchor registers                                              x     y    kinds
set spare_groups [list \
  eco              {^u_focus_sequencer\.(multiplier_x|curv_[a-z]+_work)\[}             0.50  0.50  $spare_eco_kinds \
  ingress          {^u_stave_ingress\.}                                                0.50  0.50  $spare_island_kinds \
  channelizer_west {^u_channelizer\.}                                                  0.25  0.50  $spare_island_kinds \
  channelizer_east {^u_channelizer\.}                                                  0.75  0.50  $spare_island_kinds \
  snapshot         {^u_snapshot_buffer\.}                                              0.50  0.50  $spare_island_kinds \
  sequencer        {^u_focus_sequencer\.}                                              0.50  0.25  $spare_island_kinds \
  lanes_south      {^u_rotation_array\.}                                               0.50  0.25  $spare_island_kinds \
  lanes_north      {^u_rotation_array\.}                                               0.50  0.75  $spare_island_kinds \
  beam             {^u_beam_buffer\.}                                                  0.50  0.50  $spare_island_kinds \
  recombiner       {^u_recombiner\.}                                                   0.50  0.50  $spare_island_kinds \
  registers        {^u_register_file\.}                                                0.50  0.50  $spare_island_kinds \
]

# Inputs of this many spares share one tie cell.
set spare_tie_share 8

# Spares stand on every other row, a cell's width apart, so that the
# legalizer moves them and their neighbours little.
set spare_fill 0.25
