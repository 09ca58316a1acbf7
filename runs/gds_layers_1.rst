.. ==========================================================================
.. gds_layers_1.rst : release 2.1's revisions compared layer by layer
.. ==========================================================================

==========================================================
Runs gds-1 to gds-3: layer comparison of the two revisions
==========================================================

1. Runs
=======

``make gds-layers`` ran ``tests/gds_layers.py`` at commit 638ef37 on release
2.1's GDS files: the base (``sabha_bf/6_final.gds``) against itself (run
``gds-1``) and against the ECO revision (``sabha_bf_eco/7_eco.gds``, run
``gds-2``). Both passed. Each GDS holds 398 cells, and the top cell places
1,023,148 cells and vias, among them 499,604 cells with front-end layers. The
times below are wall times at 4 threads, with a second comparison running
beside each.

=====  ===================  ======  ==========  ============  =========
Run    Candidate            Result  Layers      Time          Memory
=====  ===================  ======  ==========  ============  =========
gds-1  the base itself      PASS    51 of 51    329 s         1.6 GB
gds-2  release 2.1's ECO    PASS    43 of 51    476 s         2.0 GB
=====  ===================  ======  ==========  ============  =========

The layers column counts the identical ones. The deep XOR runs on one thread
for most of its time, because nearly every routed shape lies in the top
cell. About 195 s of run ``gds-1`` go to the layers that carry labels, whose
3.9 million labels on ``text`` alone are flattened and compared one by one.

2. Base against the ECO revision
================================

The ECO revision differs from the base in eight layers, all of them metal or
via layers. Every layer below li1, li1 itself, its labels and every pin and
label layer are identical, as are the 397 child cells and every placement of
a cell with front-end layers. The table gives the layers that differ.

=======  =====  =========  ==========
Layer    GDS      XOR um2  XOR shapes
=======  =====  =========  ==========
mcon     67/44     31.008       1,118
met1     68/20  1,412.129       2,354
via      68/44     66.406       2,952
met2     69/20  1,742.023       2,212
via2     69/44     48.480       1,212
met3     70/20  2,907.883         897
via3     70/44     21.320         533
met4     71/20  1,931.305         268
=======  =====  =========  ==========

The cut counts equal the via placements that the two top cells do not share,
counted apart from the comparison: 543 removed and 575 added ``L1M1_PR`` vias
give the 1,118 mcon shapes, and the ``M1M2``, ``M2M3`` and ``M3M4`` vias give
2,952, 1,212 and 533. The mcon cuts differ because the router reaches the
cells' pins on li1 through ``L1M1_PR`` vias, so a metal-only ECO in this kit
changes mcon as well, while li1 stays as it is. The deep XOR had left the
1,118 mcon cuts in 9,010 pieces where they overlap the cells' own mcon shapes,
so the shape count is now taken flat and merged.

3. Checks seen to fail
======================

Copies of the base GDS, each with one change made by a KLayout script in the
build folder, were compared with the base (run ``gds-3``, at commit 87890c0,
which counted the XOR shapes unmerged, and for the first row again at
638ef37). A missing, a truncated and a non-GDS candidate failed at once.

==========  ======  ==================================================================
Copy        Result  Change, and the report's lines
==========  ======  ==================================================================
poly flat   FAIL    One inv_1 flattened into the top and one of its poly shapes moved
                    0.1 um in x: poly differs (4 shapes, 0.502 um2), and one placement
                    of the reference is not in the candidate.
diff cell   FAIL    One diff shape of the kit's inv_1 moved 10 nm: diff differs
                    (4,906 pieces, 32.870 um2), and cell sky130_fd_sc_hd__inv_1
                    differs in shapes on diff.
li1 cell    FAIL    One li1 shape of the kit's buf_1 widened 10 nm: li1 is listed as a
                    differing metal layer, and cell sky130_fd_sc_hd__buf_1 differs in
                    shapes on li1.
pwell       FAIL    A pwell square added in the top: pwell 64/44 is in the candidate
                    GDS only.
metal       PASS    One met1 shape of the top moved 0.1 um and the met2 label of
                    scan_en moved 0.1 um: met1 and met2.label are listed as differing.
==========  ======  ==================================================================

The li1 row shows why the child cells are compared too: the flattened layers
alone would have passed it as routing. On a small layout of six kit cells
(commit 4b715d4), a copy of inv_1 under a new name failed as a
cell with front-end layers in the candidate only, although every layer was
identical, and a new via cell was listed as a metal-only cell, with its via
layer failing as present in the candidate only.

4. Not run or not checked
=========================

* Release 2.2's two revisions, which had not been built when these runs were
  made.
* Text size, orientation and font of the labels, which the comparison
  ignores.
* Layer 236/0 of the kit's cells has no name in the kit's layer list and is
  held identical as an unnamed layer.
