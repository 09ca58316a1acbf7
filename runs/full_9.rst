.. ==========================================================================
.. full_9.rst : release 1.3 run of both revisions from a clean checkout
.. ==========================================================================

============================================================
Run full-9: release 1.3 from a clean checkout
============================================================

1. Run
======

Release 1.3 adds the scan capture mode to sign-off, times the scan enable
in it, and compares the hand-off views as a chip uses them. It changes
neither the function nor the RTL.

Runs rec-8 and rec-8e first wrote the figures of both revisions with
``--record`` on the release 1.2 databases. A fresh clone of commit 82268ad,
with an empty build folder, then built both revisions (``make final gds``
and ``make eco``). The clone was moved forward to commit c6c9292, which
adds only the record and documents, and ``make signoff
SIGNOFF_FLAGS=--release`` ran on it in 51 minutes and ended with status 0.
No input of a build stage changed between the two commits, so the content
stamps rebuilt nothing. The hand-off views were then built and checked in
the same clone at commit dd3b3b4 (run handoff-6, section 6), whose commits
after c6c9292 change only the hand-off scripts, their checks and documents,
none of which ``make signoff`` reads.

::

    SIGNOFF PASS sabha_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sabha_bf-eco: 31 passed; not applicable: rebuilt, levels, faults

Every own check of both revisions passed, the new capture report among
them.

2. The layout
=============

The flow's constraints changed only in form: the test controls got a state
variable each, and the pairs of a free test control across the two clocks
got a bound of one period of the mode, which in the flow's 12.5 ns equals
the crossing bound they had. The rebuilt DEF and netlist of both revisions
are equal byte for byte to those of release 1.2 (run full-8), so every
layout figure of release 1.2 stands. The GDS differs in two ways that the
flow's GDS step now makes: the 14 via cells carry the block's name, and the
eight soft placement blockages no longer land on layer 15/0, which is no
sky130 layer (run chip-1 showed that only that layer differs). Sign-off's
DRC and LVS passed on the new GDS of both revisions.

3. Capture mode
===============

The first trial of the capture mode on the release 1.2 base failed setup
at every corner (trial-cap-1)::

    fail setup/capture/ss_100C_1v60: -5.2121 ns (at least 0), scan_en to u_register_port.core_wdata[7]$_DFFE_PP_/SCE; 5859 of 17849 endpoints miss

``scan_en`` has an input delay on each clock, and the delay on
``clk_core`` also reached the ``clk_reg`` flops (and the other way round)
through the 12.5 ns crossing bound, which counts the tester's edge a second
time on the other clock's latency. A false path on those pairs passed
timing but failed sign-off's constrained check, which wants a bound on
every path between the clocks (trial-cap-2)::

    fail crossings/capture: clk_core to clk_reg: no bound on the paths to u_reg_reset.stage1$_DFF_PN0_/SCE, u_reg_reset.stage2$_DFF_PN0_/SCE and 85 more

The pairs now have ``set_max_delay`` of one period of the mode, without
clock latency, and every check passed (trial-cap-3). The tables give each
mode's worst setup and hold at every corner, from sign-off's slack check.

==========  ============  ===============  ===============  ===============  ===============
Mode        Corner        Base setup       Base hold        ECO setup        ECO hold
==========  ============  ===============  ===============  ===============  ===============
func        ss_100C_1v60  +0.526 ns        +0.431 ns        +0.486 ns        +0.431 ns
func        tt_025C_1v80  +4.284 ns        +0.229 ns        +4.284 ns        +0.229 ns
func        ff_n40C_1v95  +5.169 ns        +0.116 ns        +5.169 ns        +0.116 ns
shift       ss_100C_1v60  +2.913 ns        +0.431 ns        +2.873 ns        +0.431 ns
shift       tt_025C_1v80  +7.770 ns        +0.229 ns        +7.752 ns        +0.229 ns
shift       ff_n40C_1v95  +9.633 ns        +0.116 ns        +9.624 ns        +0.116 ns
capture     ss_100C_1v60  +2.913 ns        +0.431 ns        +2.873 ns        +0.431 ns
capture     tt_025C_1v80  +7.770 ns        +0.229 ns        +7.752 ns        +0.229 ns
capture     ff_n40C_1v95  +9.633 ns        +0.116 ns        +9.624 ns        +0.116 ns
==========  ============  ===============  ===============  ===============  ===============

The worst setup of shift and capture is the same crossing path,
``u_register_port.core_addr[3]`` to ``u_register_file.core_rdata[2]``
under the 12.5 ns bound, and their worst hold is the same path as in
function. The capture report (``make capture-report``, ``make
eco-capture``) gives the worst ``scan_en`` path and the worst crossing in
capture on sign-off's parasitics.

==============  ==========================  ==========================  =============================
Corner          ``scan_en`` setup           ``scan_en`` hold            Crossing, reg to core / core
                                                                        to reg
==============  ==========================  ==========================  =============================
ss_100C_1v60    +32.287 ns (+32.285 ECO)    +0.926 ns                   +2.912 / +10.890 ns (ECO
                                                                        +2.871 / +10.890 ns)
tt_025C_1v80    +35.651 ns (+35.650 ECO)    +0.451 ns (+0.452 ECO)      +7.770 / +11.705 ns
ff_n40C_1v95    +37.142 ns                  +0.275 ns                   +9.632 / +12.030 ns
==============  ==========================  ==========================  =============================

The worst ``scan_en`` setup path ends at ``u_register_port.core_wdata[7]``
(at ff ``u_reg_reset.stage2``), a ``clk_reg`` flop, and the worst hold at
a flop of lane 2's result register. The enable reaches 5,852 scan flops
and the seven register clock gates. The flow builds the tree for 10 ns at
the functional period, so the capture mode's 40 ns leaves 32 ns unused.

4. Bench, mutants and coverage
==============================

The bench counts the SRAM model's clock rule breaks in its verdict (run
bench-sram-1). Sign-off's bench, gate-level and mutant checks passed:
27 of 30 mutants and 19 of 20 in control logic caught, lines 100% and
branches 99.71%, the figures of release 1.2.

5. Figures against release 1.2
==============================

Every figure of the layout, power and IR drop equals release 1.2's (run
full-8): power 76.926 and 76.937 mW, IR drop 0.38% (6.1 mV), setup
+0.526 and +0.486 ns, hold +0.116 ns. Sign-off's record moved as the
capture mode adds paths.

==========================  ===============  ===============
Figure                      Release 1.2      Release 1.3
==========================  ===============  ===============
timed endpoints             26,856           46,134
exceptions                  8                10
excepted endpoints          6,046            27,987
longest max delay           12.5 ns          62.5 ns
==========================  ===============  ===============

Sign-off gives the longest max delay as 62.5 ns, which is the capture
mode's 50 ns test-control bound; the 12.5 ns beyond it was not traced to
its source in sign-off's report.

6. Hand-off
===========

``make handoff handoff-check`` (run handoff-6, in the clone at commit
dd3b3b4, 5 minutes, status 0) rebuilt the views of both revisions and
checked them. Each revision's hand-off GDS is its signed-off GDS, equal
byte for byte, without layer 15/0.

::

    CHECK_LIBERTY_ARCS PASS     12 models (func and capture, ss, tt and ff, both revisions)
    CHECK_TIMING_VIEWS PASS     6 (three modes, both revisions)
    CHECK_LEF_PINS PASS         2
    CHECK_ABSTRACT_ANTENNA PASS 2
    CHECK_CHIP_GDS PASS         2

A functional model was compared at 4,536 table points over 358 arcs of 188
pins, and a test model at 4,581 over 362 arcs. The chip-context check
compared 219 kit cells and 161 SRAM cells with their installed layouts,
190 pins with their labels and 78 met5 strap ends, and found the block's
14 own cells named ``sabha_bf_*``. The antenna check compared 96 gate
areas, 84 diffusion areas and the partial areas of 180 pins. The trials
before the release are recorded in runs models-1 (the reset arcs'
optimism, found and fixed) and chip-1.

7. Power by mode
================

``make power-modes`` on the routed base of this run, with sign-off's ss
parasitics (run power-4, 11 minutes, status 0), gave the figures of run
power-3 on release 1.2's copy to the last digit, since the netlist and its
parasitics are the same. The integration notes, section 7, give them.

::

    mode     corner            total     SRAM    fixed  Liberty    clock      seq     comb    cells  leakage  unannotated
    func     ss_100C_1v60     76.938   51.288   48.000    3.288    7.541    8.176    9.934   25.650    0.408  0.00%
    idle     ss_100C_1v60     56.950   48.142   48.000    0.142    5.059    3.590    0.159    8.808    0.406  0.00%
    reset    ss_100C_1v60     98.911   65.817   48.000   17.817   12.355   13.594    7.145   33.094    0.403  0.00%
    shift    ss_100C_1v60     70.707   52.560   48.000    4.560    3.458    6.357    8.331   18.146    0.423  0.00%
    POWER MODES PASS

8. CI
=====

``.ci/run`` with an empty home folder on a clean clone of the release
commit bf1e75a passed in 15 minutes (run ci-14).

9. Not checked
==============

No pattern generator was run, so the capture mode's timing is judged on
every path, but no pattern was simulated in capture. The SRAM figures rest
on the typical-only model and are estimates.
