.. ==========================================================================
.. ingress_fix_1.rst : stave ingress fix, release 3.1
.. ==========================================================================

=====================================================================
Runs flow-31 to sig31-base: the stave ingress fix, release 3.1
=====================================================================

A stave 0 transferred at the edge after an order error waits in the
ingress's input register while the zero words for the rest of the instant
are inserted. When every stave is pending, so that the FIFO head does not
move, those zero words fill the FIFO. Release 3.0 then pushed the waiting
stave 0 into the full FIFO, over the unread entry at the read pointer, which
still held the stave 0 sample of the broken instant. That sample was lost,
and the new one was delivered twice, so the snapshots that read the frame
differed from the model by one LSB in tens of their words. Ready's headroom
(count at most 29) covers the input register and one more word, but not
zero words inserted ahead of a word already taken.

1. The fix
==========

In ``rtl/stave_ingress.sv`` the discard state pushes a matching word only
when the FIFO is not full, and the input register is released only when its
word is pushed or dropped. A stave 0 behind a full FIFO therefore waits,
with ``stave_tready`` low, until the channelizer frees an entry. The accept
state needs no such check: a word is taken only when the count was at most
29 one edge earlier, so at most one push precedes its own, and the
insertion always ends in the discard state. The proof below covers that
argument.

No new register and no new crossing. ``ID`` keeps release 3.0's values
(0x03, 0x04), so that no recorded trace changes.

2. Tests
========

The stress run takes a new case, ``order_full``, after its ``settings``
case and a core reset. The bench holds ``beam_tready`` low until every
stave is pending, then sends three groups one word a cycle: staves 0 to 11,
stave 31 and the next stave 0 (error at e = 12); two stave 0 words and the
next (e = 1); staves 0 to 29, stave 29 again and the next stave 0
(e = 30). ``stave_tready`` must stay low while ``beam_tready`` is held, and
``STATUS`` and ``DISCARD_COUNT`` are read after each group. On release
3.0's ingress the run fails in snapshot 5::

    BENCH FAIL beam word 642 (snapshot 5): got tuser 02 tlast 0 tdata 00040005, expected 02 0 00040004
    BENCH FAIL beam word 648 (snapshot 5): got tuser 08 tlast 0 tdata fffb0030, expected 08 0 fffb0031

It passes on the fixed ingress in both revisions, at 12.5 ns and at 10 ns.
The case first ran as a thirteenth bench run, which sign-off's design check
refuses (run bench13-1)::

    FAIL  design       13 of 14 items passed, 3 s
            fail bench/runs: 13 runs (at most 12)

It now runs inside the stress run, after a core reset of its own, as
``zone_sweep`` and ``settings`` do. The same draw of mutants then catches
mutant 107 (the channelizer's write grant with bit 3 of the stave
inverted), which had survived the default draw of releases 2.1 and 3.0, in the stress
run: with every stave pending, the grant decides which word is written.

``make ingress-proof`` proves the ingress alone, with every stave input and
``in_ready`` free, by PDR without a bound: the count stays within 32, no
push meets a full FIFO, ``stave_tready`` never rises over a word left in
the input register, and a matching word leaves that register only with its
push. Release 3.0's ingress fails ``push_has_room`` at step 71, and
``make ingress-proof-bad`` fails each of two broken copies on its own
invariant.

3. Traces
=========

With the fix and the old bench, all twelve recorded runs gave their
digests of release 3.0 (run trace-31, ``PORT TRACE PASS 12 runs``), so the
fix changes no recorded trace. The stress run then took the new case, and
its digest was recorded anew for both revisions (run trace-32); the other
eleven digests of each record are unchanged. The new stress trace equals
the old one through core edge 324544, where the case's core reset begins.
The trace comparison with release 2.1 passes as before (run trace-33).

4. Layout and sign-off
======================

Run full-15 (``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout
of ad1fc4b) built the base through the whole flow on release 3.0's
floorplan, spare plan and ECO provision. Its base sign-off passed 29 of 30
checks and failed the record::

    FAIL  record       15 of 16 items passed, 0 s
            fail excepted_endpoints: 29930, recorded as 29926 (within 0.02)
    SIGNOFF FAIL sabha_bf (not signed off): 29 passed; failed: record

The record takes a count of endpoints only exactly, and the new netlist
has four more endpoints under the constraints' exceptions and two more
timed endpoints; which ones was not traced. The record of each revision was renewed from the same
layouts (runs rec31-base and rec31-eco, ``--only`` the size, placement,
routing, slack, constrained and exceptions checks), and the base's whole
sign-off was run again with ``--release`` on the build in which those ran,
whose synthesis netlist, routed DEF and final netlist are identical by
sha256 to full-15's (run sig31-base)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sabha_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults

The table compares the base with release 3.0's (run full-14).

============================  =====================  =====================
Figure                        Release 3.0, full-14   Release 3.1, full-15
============================  =====================  =====================
Cells from synthesis          39,615                 39,821
Placed utilization            46.48%                 46.50%
func100 setup slack, ss       +0.430 ns              +0.419 ns
func setup slack, ss          +2.930 ns              +2.919 ns
Hold slack, ff                +0.130 ns              +0.134 ns
Shift and capture setup, ss   +3.225 ns              +3.665 ns
clk_core skew, insertion      0.268 ns, 3.742 ns     0.264 ns, 3.626 ns
Timed, excepted endpoints     60,048, 29,926         60,050, 29,930
Power, workload at ss         76.0 mW                76.0 mW
IR drop                       0.37%                  0.37%
Mutants, all and control      27 of 30, 19 of 20     27 of 30, 20 of 20
============================  =====================  =====================

Run full-15 was stopped when it began the ECO revision's sign-off, to keep
one whole sign-off at a time, since sig31-base was then ending and the ECO
revision had been built on the same build. The ECO stage on that build
gave a synthesis netlist, routed DEF and final netlist identical by sha256
to those full-15 had built; the GDS files differ in 2,424 bytes, as GDS
stores a write time in every structure, and were not compared further.
On that build (runs sig31-eco, ecochecks31m, ecochecks31b)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sabha_bf-eco: 31 passed; not applicable: rebuilt, levels, faults
    ECO CELLS PASS 126 spares taken for gates, 0 spare flops for new registers and 108 gates left dead as predicted, 10 spare buffers, no cell added, removed, resized or moved
    ECO TRACE PASS 12 runs
    GDS_LAYERS PASS
    SPARE ROUTE PASS 126 gates and 0 flops on free spares of their kinds

The ECO revision differs from the base in mcon, met1 to met4 and their
vias, as in release 3.0. The hand-off views of both revisions were made on
that build, and ``make handoff-check`` passed (run handoff-10).

Every own check of the base in full-15 passed but the gate enable probe.
Two of its mutants, the channelizer datapath gate's ``rst_n`` term stuck
at 1 in the release form (mutant 8) and its ``!rst_n`` term stuck at 0 in
the first form (mutant 4), were neither caught nor proved: each two-way proof of the channelizer ended inconclusive at its
1,500 s budget, with over 160 compare points undecided, while three
other runs shared the machine, where run probe-5 had proved
both. Run probe-6 (``make gate-enable-probe`` alone on the build of
sig31-base, with little else running) gave the same result::

    first form: 4 mutants, 3 caught, 0 proved to change no port and counted apart, 1 neither (1599 s)
    GATE PROBE FAIL a mutant is neither caught nor proved to change no port, or a run could not be judged (83 caught, 3 proved, 2 failed; left out test=stress +revision=2.1; 2477 s)

The channelizer is unchanged since release 3.0, so the change of machine,
not of design, is the likely cause. Run alone with a budget of 1,950 s
(run probe-7), each of the two proofs passed, in about 1,450 s. The whole
probe has not been run with a longer budget, so it stays in
``signoff/pending``.

5. Not run
==========

``make power-modes`` and ``make cell-kinds`` were not run on release 3.1.
The ECO revision's sign-off and own checks ran on a build identical by hash
to full-15's, not inside that run. The mutant draws of seeds 2 and 3 of
release 2.1 were not run again. The ingress proof takes the ingress alone;
that the channelizer takes the FIFO's words in order rests on the bench. Which
four endpoints joined the exceptions was not traced.
