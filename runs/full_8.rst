.. ==========================================================================
.. full_8.rst : release 1.2 run of both revisions from a clean checkout
.. ==========================================================================

============================================================
Run full-8: release 1.2 from a clean checkout
============================================================

1. Run
======

Runs rec-7 and rec-7e first wrote the figures of both revisions to
``runs/signoff.csv`` with ``--record``, from sign-off's bench, size,
placement, routing, power, slack, constrained and exceptions checks (and
the frozen and goals checks of the ECO revision).

``make signoff SIGNOFF_FLAGS=--release`` then ran on a fresh clone of commit
cd30a65 beside the lock, with an empty build folder. It built the base from
the RTL to GDS, signed it off, ran the base's own checks, built the
metal-only ECO revision on the base's routed database, signed it off and
ran the ECO's own checks. The run took 57 min and ended with exit code 0.
The verdict lines follow.

::

    PASS  drc          3 of 3 items passed, 1292 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sabha_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  frozen       8 of 8 items passed, 323 s
    PASS  drc          3 of 3 items passed, 1242 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sabha_bf-eco: 31 passed; not applicable: rebuilt, levels, faults

An earlier run of the same kind on commit 8d1480a (run full-7) passed the
base in full and then stopped in the ECO stage: the stage's check after the
route reads the ordinary synthesis of the patched sources, which the make
rules built only as a prerequisite of sign-off, so on a clean checkout it
was not there yet::

    FileNotFoundError: [Errno 2] No such file or directory: 'build/sabha_bf_eco/synth/sabha_bf.v'

Commit cd30a65 makes that synthesis a prerequisite of the ECO stage, and
full-8 then ran through. Its base figures equal full-7's.

``make handoff handoff-check`` followed in the same clone (run handoff-5)
and rebuilt and checked the hand-off views of both revisions. CI
(``.ci/run`` with an empty home folder) passed on a clean clone of cd30a65
in 14 min (run ci-12), and on a clean clone of 4b55a8c, which adds this
record, in 13 min (run ci-13).

2. Worst paths
==============

The worst path of each mode and check of the base is listed below, from
the sign-off timing reports with extracted wires and 5% derates.

=====  =====  ======  =========  ================================================  ==================================================
Mode   Check  Corner  Slack      Start point                                       End point
=====  =====  ======  =========  ================================================  ==================================================
func   setup  ss      +0.526 ns  ``u_fft.u_twiddle.operand_imag[2]``                ``u_fft.u_twiddle.product_qi[32]``
func   hold   ss      +0.431 ns  ``u_channelizer.request_data[1][19]``             ``u_hist1.u_macro/din0[19]``
func   hold   ff      +0.116 ns  ``reg_addr[2]``                                   ``u_register_port.core_addr[2]``
shift  setup  ss      +2.913 ns  ``u_register_port.core_addr[3]``                  ``u_register_file.core_rdata[2]``
shift  hold   ss      +0.431 ns  ``u_channelizer.request_data[1][19]``             ``u_hist1.u_macro/din0[19]``
shift  hold   ff      +0.116 ns  ``reg_addr[2]``                                   ``u_register_port.core_addr[2]``
=====  =====  ======  =========  ================================================  ==================================================

The lanes' product stage, which held the worst setup path of release 1.1
(+0.543 ns from ``gen_lane[0].u_lane.sin_q[10]`` to ``product_qs[27]``),
now has +0.532 ns at ``gen_lane[2].u_lane.product_qs[30]``, and the endpoint
of release 1.1 has +0.913 ns. The worst path moved to the FFT's twiddle
product, 17 ps short of the release 1.1 figure. The ECO revision's worst
setup path is +0.486 ns, from ``u_focus_sequencer.beam_u[0]`` to ``beam_u[23]`` through the u adder, whose register outputs now also drive spare buffers of the ECO.

3. Figures
==========

The table compares both revisions with run full-5 of release 1.1.

==============================  ============  ============  ============  ============
Figure                          1.1 base      1.1 ECO       1.2 base      1.2 ECO
==============================  ============  ============  ============  ============
Setup, func, ss                 +0.543 ns     +0.543 ns     +0.526 ns     +0.486 ns
Hold, ff                        +0.125 ns     +0.125 ns     +0.116 ns     +0.116 ns
Setup, shift, ss                +2.410 ns     +2.410 ns     +2.913 ns     +2.872 ns
SRAM read half cycle, ss        +4.624 ns     .             +4.662 ns     .
SRAM input hold, ff             +0.148 ns     .             +0.154 ns     .
Power, workload at ss           75.9 mW       75.9 mW       76.9 mW       76.9 mW
Logic cells                     35,681        35,706        35,800        36,262
Placed cells                    46,903        46,908        42,884        42,884
Utilization, placed and final   46.50, 46.89  same          46.31, 47.07  same
Clock skew and insertion        0.36, 4.77    frozen        0.37, 5.10    0.37, 5.10
IR drop, worst rail             0.38%         0.38%         0.38%         0.38%
Hold buffers                    376           376           551           551
ECO cells added, moved          .             98, 0         .             0, 0
ECO cells removed               .             93            .             0
Spares taken, dead gates        .             .             .             128, 97
==============================  ============  ============  ============  ============

The placed figure fell by 0.19 points with 5,477 um2 of spares in it,
because placement no longer keeps its timing iterations' buffers
(``runs/spares_1.rst``, section 1). The electrical repair then placed 3,804
buffers, and the design holds 4,019 fewer placed cells than release 1.1.
The tree of the new placement has 0.33 ns more insertion (5.10 against
4.77 ns), within the specification's 6.5 ns. Power rose by 1.0 mW: the
clock network by 0.5 mW, the 23 spare flops on the ungated clock and the
other flops by 0.3 mW, and the logic by 0.3 mW. The ECO revision's clock
report (``make eco-clock``) gave skew 0.366 ns and insertion 5.101 ns on
its own database, whose trunks the ECO's route may move.

4. Spares and scan chains
=========================

The spare report (``make spare-report``) on the routed base::

    All groups: 594 spares and 83 ties, 5476.5 um2
    SPARE REPORT PASS 11 groups, 594 spares and 83 ties, 8 revision ties, chains 721,721,721,721,721,721,721,718,87

It checks each group against ``flow/spare_plan.tcl`` (count of every kind,
inside its region and fixed, the ECO group inside the provision window),
every spare gate's inputs on a tie cell's LO net and its output unloaded,
every spare flop's D and reset on tie nets, its clock on an ungated
``clk_core`` leaf and its Q on the next scan input alone, and the eight
revision ties. Repair put hold buffers on some spare flops' scan paths,
which the report follows to the next scan input. It was seen to fail on
faults planted in memory, one a kind::

    SPARE REPORT FAIL 1 fault: spare_eco_0/A1 is not on a tie cell's LO net
    SPARE REPORT FAIL 1 fault: group eco has 35 a221oi_1, the plan 36

The 23 spare flops joined the nine chains by place. Chains 0 to 6 went from
718 or 719 flops to 721, chain 7 from 715 to 718, and the ``clk_reg`` chain
stayed at 87. The scan shift simulation passed all nine chains of both
netlists.

5. ECO revision
===============

The ECO stage took 128 spares, 102 of them for the patch's gates and 26
spare buffers for slew and load, left 97 gates dead with their inputs on
spare tie nets, moved the nets of two revision ties, and rerouted 412 nets.
One net had an antenna fault after the detailed route, which the router
cured by routing it again on other layers, without a cell. The ECO cell
check matched the spares taken, the dead gates and the tie moves with the
patch's prediction, and sign-off's figures::

    build/signoff/eco/report.json: cells_added 0, cells_moved 0, cells_removed 0, cells_resized 0
    ECO CELLS PASS 102 spares taken and 97 gates left dead as predicted, 26 spare buffers, no cell added, removed, resized or moved

It was seen to fail on a copy of the stage log with one extra spare and
with one extra dead gate::

    ECO CELLS FAIL 1 problem: spare: spare_eco_200 (sky130_fd_sc_hd__inv_1) for eco_cell_109 not predicted
    ECO CELLS FAIL 1 problem: dead gate: _50000_ not predicted

The ECO's port trace check (``tests/eco_trace.sh``) passed::

    ECO TRACE PASS every run differs only in bits 7:0 of its 16 ID reads, and zones also in snapshot 9

It was seen to fail on edited copies of the traces, among them an ID read
of 5ab00401 and a changed beam word in snapshot 0 of the zones run::

    an ID read gives 5ab00401 in the ECO revision, expected 5ab00302
    beam words differ in snapshots [0, 9], not in [9]

Sign-off's frozen check keeps the base layers, ports, pins, pin order,
outline, clock tree, met5 and via4. A check that listed every routing
layer (``runs/spares_1.rst``, section 4) showed li1, mcon, met1, via, met2,
via2, met3, via3 and met4 changed.

6. Mutants and the SRAM clock rule
==================================

The draw gave 27 of 30 mutants caught and 19 of 20 in control logic in
both revisions, the figures of release 1.0, against 26 and 18 in release
1.1. The two SRAM clock gate mutants that survived release 1.1 (``select_q``
inverted in ``u_hist1``'s gate enable, ``select_q`` stuck at 0 in
``u_beam0``'s) now fail the bench through the SRAM model's clock rule, for
example::

    u_channelizer.u_hist1.u_macro.clock_rule: SRAM clock stopped while selected: no clk0 edge within 12.500 ns of the edge at 6.250 ns that sampled csb0 low

The four survivors left are those of release 1.0, listed in the README as
equivalent at the ports. Every bench run of the unchanged design passed
with the rule, in sign-off's simulator and in the project's own, and so did
55 runs from random start states.

7. Not checked
==============

The held-net route that would keep met4 and via3 did not converge in two
trials (``runs/spares_1.rst``, section 5). In the project's four-state
simulator a run that breaks the SRAM clock rule ends with an error status,
but the bench's own last line still reads BENCH PASS. The hand-off checks
keep the limits listed in the README.
