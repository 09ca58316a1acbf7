.. ==========================================================================
.. port_fix_1.rst : register port fix, release 3.0
.. ==========================================================================

=====================================================================
Runs eco-fix-1 to full-14: the register port fix, release 3.0
=====================================================================

The stress run of run verification-1 found a fault in release 2.1's
register port. After an access performed once more over a short core reset,
the repeated access's acknowledge could reach the ``clk_reg`` side after
``reg_ack`` had fallen, and a request raised at once was captured one edge
late. The fix was first made as a metal-only change of both revisions on
release 2.1's base layers. Both metal-only revisions missed sign-off's slew
limit on the port's reset net, on the branch to the only spare flop with a
reset within reach, after three attempts. The fix was therefore made in
``rtl/`` and taken through the whole flow to a new base layout, with the ECO
revision made in metal alone on it, as release 3.0.

1. The fix
==========

The port now holds the request level one ``clk_reg`` edge longer
(``req_level_last``, cleared by the port's reset like its other control
registers), and ``reg_ack`` follows ``ack_sync`` over the level stretched
by that edge. ``reg_ack`` therefore falls no earlier than the second edge
after the request level falls, and the port is idle as soon as ``reg_ack``
is low, with no term on ``ack_sync``. The late acknowledge of a repeated
access ends at most two crossing wires and four core periods after the
request level falls (75 ns at 12.5 ns, 60 ns at 10 ns), under the two
``clk_reg`` periods (80 ns) that the rule waits. The interface
specification, section 5, gives that bound, and sections 7 and 8 drop the
wait for the core's acknowledge after ``rst_reg_n``. The fix adds no
crossing: the new register reads ``req_level`` and feeds ``reg_ack``, both
``clk_reg`` registers, and sign-off's crossing check names the same twelve
crossings as before.

In normal operation the fall already comes at the third edge or later, so
the latency table of section 5 holds as written. The one place where a
trace changes is a core reset between the acknowledge and the fall of the
request, where ``reg_ack`` now stays high one edge longer (run trace-23,
section 4).

``ID`` bits 7:0 read 0x03 in the base and 0x04 in the ECO revision, so that
software can tell a fixed part from a release 2.1 part (0x01, 0x02), which
still needs the master's wait of one edge (interface specification,
section 6).

2. The metal-only route
=======================

The route was decided from the spare report (``make spare-route``) before
either revision was patched. The fix needs one new flop with a reset. No
spare group is anchored on the register port, whose flops stand at x 3040
to 3245 um and y 1040 to 1090 um::

    register                                  kind     spare               spare kind clock    reset
    u_register_port.req_level_last$_DFF_PP0_  dfrtp_1  spare_registers_10  sdfrtp_1   clk_reg  RESET_B on _36319_

    spare                  kind       place um               gap um  clock leaf
    spare_registers_10     sdfrtp_1   (3111.0, 941.1)         104.7  clkslot_18_leaf_25_net
    spare_eco_12           sdfrtp_1   (3097.2, 797.0)         250.7  clkslot_18_leaf_22_net
    spare_sequencer_10     sdfrtp_1   (3025.4, 701.8)         377.2  clkslot_18_leaf_10_net

    spare_registers_10     clk_reg   clknet_leaf_3_clk_reg           104.7

One reset spare stands within reach, so the metal-only route was taken. The
ECO stage was extended for it (run record eco_flop_1.rst): a new register
maps onto a named spare flop of a matching kind, its clock pin moves in
metal to the nearest ``clk_reg`` leaf, its ``clk_core`` chain is bridged,
it joins the ``clk_reg`` chain, and the stitching's rules are checked on
the final database. The patch script then learnt to prefer rewiring: the
port's idle term became one input of ``_39516_`` moved to a tie net, and
``reg_ack``'s majority gate stayed with one input moved to a ``mux2_1`` of
the register island.

The port's reset net ``_36319_`` is driven by the scan reset mux ``_70333_``
(``mux2_1``) and reaches the spare flop's reset pin over about 105 um. No
spare buffer or inverter stands within reach of the mux, and a copy of the
mux in the island would hang the same wire on the ``clkbuf_1`` of
``rst_reg_n``. The table gives each attempt. The base's own net was at
0.264 ns.

====================  ==================================================  ===================  ===================
Run                   Attempt                                             Fixed base           Fixed ECO revision
====================  ==================================================  ===================  ===================
eco-fix-1, eco-eco-1  generic patch on the ECO group, buffering rounds    13 pins, 0.94 ns     8 pins, 0.88 ns
eco-fix-2, eco-eco-2  tie move, kept majority gate, island inverter       0 pins, 0.739 ns     6 pins, 0.775 ns
                      drive, double spacing on the reset branch
(same databases)      triple spacing, and the spacing rule before the     0.79 ns, and         0.77 ns
                      first global route                                  ``req_level`` 0.85
fix-el-1, eco-el-1    sign-off's electrical check on eco-fix-2 and        FAIL, 6 pins,        FAIL, 6 pins,
                      eco-eco-2                                           0.7507 ns            0.7863 ns
====================  ==================================================  ===================  ===================

Sign-off's lines for the fixed base (run fix-el-1)::

    FAIL  electrical   33 of 37 items passed, 224 s
            fail slew/func/ss_100C_1v60: 6 pins over; worst spare_registers_10/RESET_B 0.7507 ns (at most 0.75), ...
    PASS  slack        90 of 90 items passed, 226 s
    PASS  frozen       9 of 9 items passed, 116 s

Slack, the frozen table with the moved flop under ``except``, the clock
trees and the crossings passed in both. The miss stands on the one wire
that no spare can drive, so the fix was made as an all-layer change. The
metal-only revisions were not handed over, and their make rules were
removed. The ECO stage's extensions stay for a later metal change.

3. Release 3.0
==============

``rtl/`` takes the fix and the base's revision value, and the base is built
through the whole flow with the floorplan, spare plan and ECO provision of
release 2.1. A trial of the all-layer base (run trial-30, the fix with
release 2.1's ``ID``) passed every check of sign-off but the record's
figures and the four pending rows of the fault, which nothing failed under
any more. The ECO revision is the focus sequencer and revision patches,
made in metal alone on the new base: 142 spares taken, 17 of them buffers,
101 gates left dead, 3 tie outputs moved, nothing added, moved or resized.

The release run (run full-14, ``make signoff SIGNOFF_FLAGS=--release`` on a
clean checkout of aef2fa4) ended the base's sign-off with::

    SIGNOFF PASS sabha_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO revision's sign-off and own checks ran on a build of the same inputs
(runs eco14 and ecochecks14), whose base synthesis netlist, routed DEF and
final netlist are identical by hash to full-14's::

    SIGNOFF PASS sabha_bf-eco: 31 passed; not applicable: rebuilt, levels, faults

The table compares the main figures with release 2.1's (run full-12).

==============================  ==================  ==================
Figure                          Release 2.1 base    Release 3.0 base
==============================  ==================  ==================
setup, ``func100``, ss          +0.603 ns           +0.430 ns
setup, ``func``, ss             +3.103 ns           +2.930 ns
hold, ff                        +0.136 ns           +0.130 ns
cells from synthesis            39,956              39,615
placed utilization              46.49%              46.48%
clock skew, insertion, term     0.255, 3.627,       0.268, 3.742,
                                0.618 ns            0.642 ns
power, workload at ss           76.5 mW             76.0 mW
IR drop                         0.38%               0.37%
coverage, lines and branches    100%, 99.46%        100%, 100%
mutants, default draw           27 of 30, 19 of 20  27 of 30, 19 of 20
==============================  ==================  ==================

Two own checks failed in full-14 and were corrected after it. ``make
eco-provision`` still counted room on a clock leaf against the old tree
builder's cluster of 16 sinks, while the flow's own trunk has built leaves
of 20 since release 2.1. No leaf of the provision registers held fewer than
16 sinks, so the check failed::

    Clock leaves of the provision registers: 12, with spare fanout: 0
    ECO PROVISION FAIL no clock leaf with spare fanout clocks the provision registers

It now reads the leaf size from the trunk script and passes on the same
base, with 6 of 12 leaves with room, the nearest 72.2 um from the staging
registers. The gate enable probe's first form is its commit's RTL whole,
which reads ``ID`` 0x01, and its baseline failed against the bench's new
default of 0x03; it now runs with ``+revision=2.1`` (run probe-5).

4. Verification
===============

* The timed check of the port (run port-timed-1, run record
  port_timed_1.rst) proves the fixed port at both grades over every phase
  of the clocks, free resets with one-step pulses and overlaps, and crossing
  wires up to one core period: every ``reg_ack`` rise and its read data
  belong to the access captured, a request raised with ``reg_ack`` low is
  captured at that edge, and both latencies are at least three edges.
  Release 2.1's port fails it, as does the fixed port with the survivor of
  seed 3, mutant 16, which is now caught rather than counted as proved.
* The traces of release 2.1's RTL reproduce its record, and the fixed
  revisions differ from them only in the ``ID`` reads, in snapshot 9 of the
  ``zones`` run for the ECO revision, and in one edge of ``reg_ack`` in
  ``job_reset`` (run trace-23, run record trace_1.rst). The records now
  hold all twelve runs of each revision, and the base of release 3.0
  gives the same twelve digests (run trace-30).
* ``ZONE_COUNT`` of 17 to 31 acts as 16 in the model, as the interface
  specification defines, and the ``zone_sweep`` case of the stress run
  writes 31 before a step at zone 15.
* The gate enable probe catches the nine lane mutants with the lane gate's
  bound of the specification, section 8 (run probe-4, run record
  lane_gate_idle_1.rst).

5. Not run
==========

The metal-only revisions were not signed off in full, only by the checks
named in section 2. Clock jitter and bus skew inside a crossing are not
modelled by the timed check.
