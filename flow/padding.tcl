# ============================================================================
# padding.tcl : cell padding for every legalization
# ============================================================================

# The npc layer of conb_1 and and2_0 ends at the cell edge over a height that
# most neighbours do not match, so an abutting o21ai, a32oi or buffer breaks
# the kit's npc.2 spacing. Each stage that legalizes keeps one site free on
# either side of them. The floorplan stage leaves it out, since there it
# raised the placed utilization from 46.47% to 46.52% in a trial.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
