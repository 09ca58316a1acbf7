.. ==========================================================================
.. full_5.rst : release 1.1 run of both revisions from a clean checkout
.. ==========================================================================

============================================================
Run full-5: release 1.1 from a clean checkout
============================================================

1. Run
======

Run rec-5 first wrote the figures of both revisions of commit d28c83b to
``runs/signoff.csv`` with ``--record``, from sign-off's bench, size,
placement, routing, power, slack, constrained and exceptions checks (and
the frozen and goals checks of the ECO revision). Commit dc7b8ff holds that
record.

``make signoff SIGNOFF_FLAGS=--release`` then ran on a fresh clone of commit
dc7b8ff beside the lock, with an empty build folder. It built the base from
the RTL to GDS, signed it off, ran the base's own checks, built the ECO
revision on the base's routed database, signed it off and ran the ECO's own
checks. The run took 60 min, and it ended with exit code 0. ``make handoff handoff-check`` followed in the same clone.
The verdict lines follow.

::

    PASS  drc          3 of 3 items passed, 1379 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sabha_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  frozen       9 of 9 items passed, 176 s
    PASS  drc          3 of 3 items passed, 1321 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sabha_bf-eco: 31 passed; not applicable: rebuilt, levels, faults

The release bars held for both revisions, and the power goal of 85 mW
passed in both goals checks (75.9 mW). Nothing is open. ``make handoff
handoff-check`` (run handoff-3) rebuilt the GDS, LEF, Liberty at ss, tt and
ff, netlist, SPEF and SDC views of both revisions and passed every
comparison with the routed databases (pin check twice, Liberty arcs six
times, timing views four times).

2. Worst paths
==============

The worst path of each mode and check of the base is listed below, from
the sign-off timing reports with extracted wires and 5% derates. The ECO
revision has the same worst paths and slacks.

=====  =====  ======  =========  =========================================  ==========================================
Mode   Check  Corner  Slack      Start point                                End point
=====  =====  ======  =========  =========================================  ==========================================
func   setup  ss      +0.543 ns  ``gen_lane[0].u_lane.sin_q[10]``           ``gen_lane[0].u_lane.product_qs[27]``
func   hold   ss      +0.419 ns  ``u_channelizer.request_data[3][30]``      ``u_hist3.u_macro/din0[30]``
func   hold   ff      +0.125 ns  ``u_channelizer.request_address[3][5]``    ``u_stave_ingress.fifo_data[4][14]`` (SCD)
shift  setup  ss      +2.410 ns  ``u_register_port.core_addr[8]``           ``u_register_file.core_rdata[11]``
shift  hold   ss      +0.419 ns  ``u_channelizer.request_data[3][30]``      ``u_hist3.u_macro/din0[30]``
shift  hold   ff      +0.125 ns  ``u_channelizer.request_address[3][5]``    ``u_stave_ingress.fifo_data[4][14]`` (SCD)
=====  =====  ======  =========  =========================================  ==========================================

The functional setup path is still a lane's product stage, 73 ps shorter of
slack than in run full-4. The hold path at ff is a scan link into the FIFO,
whose entries now sit behind their own clock gate.

3. Figures
==========

The table compares both revisions with run full-4 of release 1.0.

==============================  ============  ============  ============  ============
Figure                          1.0 base      1.0 ECO       1.1 base      1.1 ECO
==============================  ============  ============  ============  ============
Setup, func, ss                 +0.616 ns     +0.616 ns     +0.543 ns     +0.543 ns
Hold, ff                        +0.129 ns     +0.129 ns     +0.125 ns     +0.125 ns
Setup, shift, ss                +2.513 ns     +2.498 ns     +2.410 ns     +2.410 ns
Power, workload at ss           96.9 mW       96.9 mW       75.9 mW       75.9 mW
Logic cells                     35,767        35,998        35,681        35,706
Placed cells                    47,750        47,747        46,903        46,908
Utilization, placed and final   46.47, 46.90  same          46.50, 46.89  same
Clock skew and insertion        0.31, 5.11    frozen        0.36, 4.77    frozen
IR drop, worst rail             0.46%         0.46%         0.38%         0.38%
ECO cells added, moved          .             107, 0        .             98, 0
ECO cells removed               .             110           .             93
==============================  ============  ============  ============  ============

The clock gates moved the SRAM margins as the specification's section 7.1
gives: the read half cycle lost 50 ps (+4.674 to +4.624 ns at ss), the SRAM
inputs' hold lost 7 ps (+0.155 to +0.148 ns at ff), and the new SRAM gate
enables keep +6.507 ns of setup at ss and +0.375 ns of hold at ff. Hold
buffers fell from 996 to 376.

4. Coverage
===========

Lines 100% and branches 99.71% in both revisions, the figures of run
full-4. The two branches left are the focus sequencer's count held at its
limit and the stave insertion waiting on a full FIFO. A whole base
sign-off before the write and push conditions were dropped (run
trial-dens-1) showed 99.28%, because the configuration and FIFO gates had
made those conditions' else arms unreachable.

5. Mutants
==========

The draw gave 26 of 30 mutants caught and 18 of 20 in control logic,
against 27 and 19 in run full-4, and the bars of 85% and 70% hold. Two of
the survivors fall on the new SRAM clock gate: ``select_q`` inverted in the
gate's enable (``u_hist1``) and ``select_q`` stuck at 0 (``u_beam0``). Both
only let a macro's clock stop while the macro is selected. The SRAM model
of the locked testbench reads and writes at the falling edge of each pulse
and shows nothing at its pins when a deselecting edge is missing, and
sign-off's mutant runs leave out assertions. The wrapper's assertion
catches both. A copy of the RTL with each mutant, outside the project,
failed the ``workload`` run at once::

    gate_enable = select | ~select_q
    [2469000] %Error: sram_512x32.sv:64: Assertion failed in sabha_bf_tb.dut.u_channelizer.u_hist0: sram_512x32: macro clock stops while the macro is selected

    gate_enable = select (select_q stuck at 0)
    [7606000] %Error: sram_512x32.sv:61: Assertion failed in port_trace_top.bench.dut.u_channelizer.u_hist0: sram_512x32: macro clock stops while the macro is selected

The other four survivors are those of run full-4, with the reasoning in the
README. The design and the draw were not changed.

6. Own checks
=============

``make checks`` passed after the base's sign-off: the scan chain trace and
the scan shift simulation through all nine chains (783 bits each), the
four-state reset check, the port cycle trace of all 11 runs against the
record, the clock report (skew 0.363 ns, insertion 4.769 ns), the ECO
provision (density 50.1%, worst setup 2.946 ns into ``crossing_seen``),
the floorplan check (46.50% placed) and the power report (75.909 mW, the
same as sign-off's figure). ``make eco-checks`` passed after the ECO's
sign-off: the equivalence proof of the ECO netlist against the patched RTL
(EQUIVALENT), the ECO cell check (98 added, 0 moved, 93 removed and 93
predicted by the patch computation), the cycle trace against the base
(only snapshot 9 of the ``zones`` run differs) and the scan shift of the
ECO netlist.

7. Not checked
==============

Sign-off's equivalence of the synthesized netlist with the RTL notes that
609 of 18,086 compare points, in the channelizer's twiddle products, rest
on 20,000 random cycles. The project's own proof of the placed netlist
(``make equiv``) is complete. Glitch power is not counted, and every SRAM
figure rests on the typical-only view.
