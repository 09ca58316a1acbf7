.. ==========================================================================
.. handoff_models.rst : timing models compared over their tables
.. ==========================================================================

=======================================================
Run models-1: timing models compared over their tables
=======================================================

1. Run
======

The functional and capture timing models of both revisions of release 1.2
(a trial run before the release run handoff-6) were written at ss, tt and ff and compared with their routed blocks. The
run read the frozen copies of the release 1.2 databases (commit cd30a65 and
its ECO revision) through ``HANDOFF_DIR`` and ``HANDOFF_DB_base`` and their
like, and wrote its own SPEF and SDC. Each model is timed as the only cell of
a chip and the block at the same table points, at the least and greatest
input slew and output load of every table and one inner point. A model took
3 to 4 s to write and 25 to 32 s to check.

2. Findings, cause and fix
==========================

**Reset arcs.** The timer writes each reset's setup arc against the
propagated clock, but the block bounds the release by a 12.5 ns
``set_max_delay`` without clock latency. The written arcs were optimistic by
about one insertion delay.

::

    check_liberty_arcs: rst_core_n reset rise least: model -4.4851 is optimistic against the block's -0.0543
    check_liberty_arcs: rst_reg_n reset rise least: model -0.6655 is optimistic against the block's -0.1105
    check_liberty_arcs: rst_core_n reset rise least: model 3.7389 is optimistic against the block's 7.3049

The hand-off script now rewrites each reset's tables from the block's checks
under the bound, and the chip must time the release to the same bound.

================  ==========  ==============  ==============
Reset, ss         Mode        Model before    Model after
================  ==========  ==============  ==============
``rst_core_n``    func        -4.4851 ns      -0.0543 ns
``rst_reg_n``     func        -0.6655 ns      -0.1105 ns
``rst_core_n``    capture     +3.7389 ns      +7.3049 ns
``rst_reg_n``     capture     -0.1869 ns      +0.3683 ns
================  ==========  ==============  ==============

**Pulse widths.** A model holds no clock reconvergence pessimism removal,
so its minimum pulse widths keep the spread of the early and late derates
over the clock tree. At ss and zero slew the low pulse of ``clk_core`` is
1.5607 ns in the model and 1.0916 ns in the block, whose figure removes
0.4691 ns. Pulse widths may therefore be pessimistic by a tenth of the
longest insertion delay.

**Load limits.** Every output's load is bound by its 0.75 ns slew limit
before its cell's capacitance limit, so a raised ``max_capacitance`` did not
change the load that the chip gets. The check compares the capacitance limit
alone as well.

3. Results
==========

The table gives the range of model minus block in ps, the same for both
modes and both revisions.

=============  ============  ======  =====  =============  =============  =================
Corner         Setup         Hold    Reset  Clock to       Clock to       Pulse width
                                            output, late   output, early
=============  ============  ======  =====  =============  =============  =================
ss_100C_1v60   -0.2 to 0.0   0.0     0.0    0.0 to +11.4   +0.3 to +1.1   +58.7 to +508.9
tt_025C_1v80   -0.2 to 0.0   0.0     0.0    +0.2 to +6.9   0.0 to +0.5    +33.2 to +273.8
ff_n40C_1v95   -0.1 to 0.0   0.0     0.0    +0.5 to +3.0   0.0 to +0.6    +22.5 to +176.5
=============  ============  ======  =====  =============  =============  =================

Output slews agreed to 0.1 ps, insertion delays exactly, minimum periods to
0.4 ps, pin capacitances to 0.001 fF, and slew and load limits to the
bisection's resolution. Each model had 188 signal pins and 358 arcs in 1,050
tables (capture: 362 arcs in 1,059 tables), compared at 4,536 points
(4,581).

::

    check_liberty_arcs: 188 pins, 358 arcs, 1050 tables, 4536 points compared at 100.0 C, 1.60 V in 7 passes, 0 s for the model and 31 s for the block
    CHECK_LIBERTY_ARCS PASS

4. Checks seen to fail
======================

Each new comparison was run once on a bad input, at ss on the base, and
failed as listed. The first four edited a copy of the model through
``CHECK_LIBERTY_FAULT``.

=====================================  =======================================
Bad input                              Result
=====================================  =======================================
inner point of ``beam_tready``'s       FAIL, 1 difference, at that point alone
setup table lowered by 50 ps
``beam_tready`` capacitance halved     FAIL, 2 differences
``beam_tready`` max_transition         FAIL, 1 difference
raised by 0.1 ns
``beam_tlast`` max_capacitance         FAIL, 1 difference
raised by 20 fF
model without the reset rewrite        FAIL, 10 differences (func), 15
                                       (capture)
functional model as the capture view   FAIL, 12 differences
=====================================  =======================================

The failing lines of the first four and of the last were these.

::

    check_liberty_arcs: beam_tready setup rise inner: model -0.5040 is optimistic against the block's -0.4540
    check_liberty_arcs: beam_tready: pin capacitance 0.002388 pF in the model, 0.004777 pF in the block
    check_liberty_arcs: beam_tready: the model allows an input slew of 0.84978 ns, the block 0.74977 ns
    check_liberty_arcs: beam_tlast: the model allows by max_capacitance alone a load of 0.09898 pF, the block 0.07898 pF
    check_liberty_arcs: scan_en: the block times paths with clk_core, the model has no arc

5. Not run or not checked
=========================

* Only table entries are compared, not the interpolation between them.
* The block's pulse width figure comes from a report that lists one check a
  pin, the worse of high and low.
* The pairs of ``scan_en`` across the clocks in capture and the resets'
  path to the scan bypass mux in function are timed only by their bounds
  and are not in the models.
* Both sides were timed by the layout tool's timer, not sign-off's.
* No shift-mode model was written. The capture model times the shift paths.
