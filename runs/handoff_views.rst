.. ==========================================================================
.. handoff_views.rst : hand-off views checked against the routed layouts
.. ==========================================================================

=============================================
Run handoff-1: hand-off views and their check
=============================================

1. Run
======

``make handoff handoff-check`` wrote the views of both revisions and held
each view once against the routed database it came from. The base was being
rebuilt at the time, so the run read a copy of its routed database, DEF, GDS
and final netlist, and a copy of the ECO revision's ``7_eco`` files, which
had been built on that same base. The views went to ``build/handoff_dev``
through the make variables ``HANDOFF_DIR``, ``HANDOFF_DB_base`` and their
like. The rules under ``build/handoff`` with the real paths were not run.

The table gives the sessions and their times for one revision.

================================  ================================  ==========
Step                              Views                             Wall time
================================  ================================  ==========
extraction, three rule sets       SPEF at ss, tt and ff             8 s
constraints, one mode a session   SDC of func and shift             2 x 3 s
timing models, one corner each    Liberty at ss, tt and ff          3 x 3 s
abstract and pin order            LEF, pin order file               3 s
pins, labels and SRAMs            GDS                               8 s
checks                            all of section 3                  62 s
================================  ================================  ==========

2. Findings, cause and fix
==========================

**Driving cells named the slow library.** The timer writes every
``set_driving_cell`` with the name of the first library that it read. A
session with the ff library alone then stops at line 487 of the written
functional SDC, because no library of that name is loaded. The hand-off SDC
drops the library name, 104 times in each mode, so that ``buf_2`` resolves at
whichever corner is loaded. With the ff corner alone the edited file gives
the same hold slack (+0.1669 ns) as the session with all three corners.

=========================  ==============================================================================
Written SDC                Driving cell line
=========================  ==============================================================================
before                     ``set_driving_cell -library sky130_fd_sc_hd__ss_100C_1v60 -lib_cell sky130_fd_sc_hd__buf_2 ...``
after                      ``set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 ...``
=========================  ==============================================================================

**Abstract size.** The abstract with shapes grown to merge held 503,595
obstruction rectangles in 506,238 lines, because the block uses met1 to met4
everywhere. The hand-off abstract blocks each layer in use over the whole
die instead, which gives one rectangle on each of nwell, pwell, li1 and met1
to met5, 2,651 lines in all, with the 190 pins open.

**Derates in the model.** The setup and hold arcs carry the block's
derates and equal the block's own figures to 0.1 ps. The clock-to-output
arcs are written without the derates, so the top applies its own 5% to
them as cell delays. The late clock-to-output arcs stand up to 12.9 ps above
the block's underated figure at ss (7.3 ps at tt, 2.7 ps at ff), and the
early ones within 1.2 ps of it. The check therefore lets an arc be
pessimistic by up to 20 ps and optimistic by no more than 1 ps of rounding.

**Corners in one session.** A model of the ff corner written with all
three corners loaded had the ff clock-to-output and setup and hold arcs,
within 2.4 ps of the block's, but took the slow corner's minimum periods:
12.07 ns for ``clk_core`` and 4.81 ns for ``clk_reg``, against 3.79 ns and
1.71 ns at ff. The check first compared only port arcs and passed that
model. It now also holds each clock's minimum period to the timer's figure
for the block, and fails it (section 4). Each model is written in a session
of its own corner.

**Test controls.** The models are written from the functional constraints,
which hold ``scan_en`` and ``scan_mode`` at 0, so those two pins carry no
arcs. ``scan_in`` and ``scan_out`` keep theirs. A model written with both
controls free differed only on those two pins and on the resets, whose
setup arc to ``clk_core`` rose from -4.69 ns to +1.97 ns through the
synchronizer bypass.

**GDS pins.** The flow's GDS already had every pin on datatype 16 with drawn
metal under it on datatype 20 and a label on datatype 5, so the hand-off
step copied no shapes in either revision.

3. Comparison with the routed database
======================================

3.1 Abstract and pin order
--------------------------

The abstract and the pin order file were compared with the DEF, and the
results are given below. The ECO revision's pins, pin order and abstract are
the same as the base's, apart from the file header.

====================================  ================  ================
Item                                  Base              ECO
====================================  ================  ================
pins, names, direction and use        190 equal         190 equal
pin rectangles, layer and position    305 equal         305 equal
pin order rows (signal pins)          188 equal         188 equal
met1 shapes left uncovered            0 of 1,758,422    0 of 1,758,826
met4 shapes left uncovered            0 of 57,737       0 of 57,902
met5 shapes left uncovered            0 of 3,614        0 of 3,614
====================================  ================  ================

A shape of the DEF is left uncovered where it lies outside both the
abstract's obstructions and its pins. li1, met2 and met3 were compared in
the same way, with no shape left uncovered.

3.2 Timing models
-----------------

Each model was held to the routed block in the timer at its own corner,
with the corner's SPEF and the model's SDC, on 12 inputs and 11 outputs of
every interface and both clocks, and on the minimum period of both clocks
(96 arcs a corner). The table gives the range of model minus block in ps,
which was the same for both revisions.

=============  ========  ========  ============  ==============  ==============
Corner         Setup     Hold      Minimum       Clock to        Clock to
                                   period        output, late    output, early
=============  ========  ========  ============  ==============  ==============
ss_100C_1v60   0.0       0.0       0.0 to +0.4   0.0 to +12.9    -1.2 to -0.3
tt_025C_1v80   0.0       0.0       0.0 to +0.4   +0.3 to +7.3    -0.5 to 0.0
ff_n40C_1v95   0.0       0.0       0.0 to +0.4   +0.4 to +2.7    -0.3 to 0.0
=============  ========  ========  ============  ==============  ==============

The model's minimum periods at ss, tt and ff are 12.07, 6.12 and 3.79 ns for
``clk_core`` (12.08, 6.12 and 3.79 ns in the ECO revision) and 4.81, 2.54 and
1.71 ns for ``clk_reg``.

The largest difference at ss was on ``stave_tready``.

::

    port             arc          clock    edge        model      block     diff
    stave_tready     clk-q late   clk_core rise       8.2704     8.2576   0.0129
    stave_tready     clk-q early  clk_core rise       8.2572     8.2576  -0.0003
    beam_tready      setup        clk_core rise      -1.1460    -1.1460   0.0000
    beam_tready      hold         clk_core fall       4.0193     4.0193   0.0000

3.3 Netlist, SPEF and SDC
-------------------------

A session from the views folder read only the hand-off netlist, the three
SPEF files and one mode's SDC, with the kit's and the SRAM's Liberty. Its
420 (func) and 360 (shift) worst endpoints, 20 of each path group at each
corner and side, equalled those of the session that read the routed
database and the project's constraints, to 0.1 ps. The worst slacks are
given below in ns.

=============  =========  =========  =========  =========
Corner         Base       Base       ECO        ECO
               setup      hold       setup      hold
=============  =========  =========  =========  =========
func, ss       +0.4263    +0.5611    +0.4228    +0.5611
func, tt       +4.2892    +0.2835    +4.2852    +0.2835
func, ff       +5.0908    +0.1669    +5.0908    +0.1669
shift, ss      +2.5416    +0.5611    +2.5139    +0.5611
shift, tt      +7.6235    +0.2835    +7.6119    +0.2835
shift, ff      +9.5504    +0.1669    +9.5454    +0.1669
=============  =========  =========  =========  =========

These are the project's flow figures at 5% OCV and not sign-off's.

4. Checks seen to fail
======================

Every check was run once on a bad input, made by a short edit of a good
view in ``build/handoff_dev/bad``, and failed as listed.

==================================  ==========================================  ==============================================
Check                               Bad input                                   Result
==================================  ==========================================  ==============================================
``tests/check_lef_pins.py``         ``stave_tvalid`` moved up 0.1 um, met4      FAIL, 3 differences, one for each edit
                                    obstruction deleted, ``clk_core`` moved
                                    0.46 um in the pin order file
``tests/check_liberty_arcs.tcl``    the ss model checked as the ff view         FAIL, 98 differences (both header values
                                                                                and all 96 arcs)
``tests/check_liberty_arcs.tcl``    ff model written with three corners         FAIL, 4 differences, ``clk_core`` minimum
                                    loaded                                      period 12.0737 ns against 3.7930 ns
``tests/check_liberty_arcs.tcl``    first hold value of ``beam_tready``         FAIL, 1 difference: ``model 3.9024 ns is
                                    lowered by 50 ps                            optimistic against the block's 3.9524 ns``
``tests/check_timing_views.tcl``    the ss SPEF read for the ff corner          FAIL, 160 differences, up to 0.219 ns
``flow/handoff_gds.py``             label of ``stave_tvalid`` deleted           FAIL, ``stave_tvalid has no label``
``flow/handoff_gds.py``             one SRAM placement deleted                  FAIL, 7 placements against 8 in the DEF
``flow/handoff_gds.py``             drawn metal under the met2 and met3 pins    passed and copied 188 pin shapes, and the
                                    deleted                                     output then passed with none to copy
==================================  ==========================================  ==============================================

5. Not run or not checked
=========================

* ``make handoff`` on ``build/sabha_bf`` and ``build/sabha_bf_eco`` was not
  run in handoff-1, since the base was being rebuilt, and its views came
  from copies of the databases of that moment. Run handoff-2 below did it.
* The timing models are compared only at zero input slew and zero external
  load, the first point of every table, and only on the sampled ports. The
  resets and the paths under the crossing exceptions are not sampled.
* The abstract's antenna figures were not compared with the layout.
* The hand-off GDS was not run through DRC or LVS as a part of a chip. The
  block's own GDS passes both in sign-off.
* The SPEF files are checked only through the timing of section 3.3.
* No shift-mode timing model was written.

6. Run handoff-2: the real databases
====================================

``make handoff handoff-check`` was then run on the real paths, on the base
of commit 190abc6 (the layout of runs layout-4 and full-4) and on the ECO
revision of run eco-2, into ``build/handoff/base`` and ``build/handoff/eco``.
Every check passed for both revisions, as the last lines of the logs show.

::

    check_lef_pins: met5: 3614 shapes of the DEF, 1 obstruction rectangles
    CHECK_LEF_PINS PASS
    check_liberty_arcs: 96 arcs compared at 100.0 C, 1.60 V
    CHECK_LIBERTY_ARCS PASS
    check_timing_views: 420 endpoints compared, largest difference 0.0000 ns
    CHECK_TIMING_VIEWS PASS

The views read alone gave a worst hold slack of 0.1356 ns at ff in both
modes and both revisions.
