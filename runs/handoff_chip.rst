.. ==========================================================================
.. handoff_chip.rst : abstract antenna figures and the GDS in chip context
.. ==========================================================================

============================================================
Run chip-1: antenna figures and chip-context read of the GDS
============================================================

1. Run
======

The abstract, the pin order and the GDS of both revisions were written from
release 1.2's routed databases (commit cd30a65) into ``build/handoff_b``
through the ``HANDOFF_*`` make variables, with each GDS written again by the
flow's GDS step from the routed DEF. ``tests/check_abstract_antenna.py``,
``tests/check_chip_gds.py`` and ``tests/check_lef_pins.py`` then ran on both
revisions and passed. The timing views were not rebuilt in this run.

2. Findings, cause and fix
==========================

**Generic via names.** The GDS reader names each via cell after the via
alone (``VIA_M1M2_PR``), as it does in every block, so a chip that merges two
blocks keeps only one cell of each name. The flow's GDS step now prefixes
every cell that the kit's layouts do not hold with ``sabha_bf_``, which
renamed the 14 via cells. The flattened layers of the renamed GDS equal
release 1.2's on all 52 layers, labels included, in both revisions.

**Hand-off GDS.** The hand-off step had written its own copy of the GDS and
would draw metal under a pin that lacked it. The flow's GDS step already
draws every pin, so the hand-off step now checks the signed-off GDS and
copies it unchanged.

**Antenna figures.** Every figure of the abstract equals the one rebuilt from
the routed DEF. The chip's ``check_antennas`` reads the gate and diffusion
areas, which the abstract gives for all 96 connected inputs and all 84
outputs, but not the partial areas, whose metal takes up to 36.1% of the
met2 side-area limit on ``reg_addr[9]``.

======================================  ===============  ===============
Item                                    Release 1.2      This run
======================================  ===============  ===============
cells not named for the kit or block    14               0
kit cells equal to the installed ones   not checked      380 of 380
layers differing from release 1.2       none             0 of 52
antenna figures differing               not checked      0
======================================  ===============  ===============

3. Checks seen to fail
======================

The chip-context check failed on a pin shape moved by 0.1 um, a deleted
label, a kit cell widened by 10 nm, a via cell with its generic name,
release 1.2's own GDS (14 cells), missing drawn metal under a pin and a strap
table moved by 1 um. The antenna check failed on a changed gate area, a
deleted diffusion area and a changed partial metal area, one difference
each.

4. Not run or not checked
=========================

* DRC and LVS of the renamed GDS, which the release run repeats in sign-off.
* OpenROAD's ``check_antennas`` on a chip that holds the block.
* Layer 15/0, which held the eight soft placement blockages and is no sky130
  layer, was still in the GDS of this run. The flow's GDS step no longer
  writes the blockages, and the release run handoff-6 shows the GDS without
  it.
