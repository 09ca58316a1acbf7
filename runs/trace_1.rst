.. ==========================================================================
.. trace_1.rst : port traces of the fixed revisions
.. ==========================================================================

============================================================
Run trace-23: port traces of the two fixed revisions
============================================================

Release 2.2 ships the register port fix on both revisions. The fixed base is
release 2.1's RTL with the port fix and ``ID`` bits 7:0 at 0x03, and the
fixed ECO revision adds the focus sequencer's ECO with 0x04. Release 2.1
read 0x01 in the base. This record compares the cycle traces of both fixed
revisions with release 2.1's, records their digests, and covers a
``ZONE_COUNT`` above 16 in the stress run.

1. Comparison with release 2.1
==============================

Every run writes one trace line per rising edge of each clock with every
port of the block (``tests/port_trace_top.sv``), at ``clk_core`` 12.5 ns.
Release 2.1's RTL (``rtl/`` as it stands, run without ``+revision``) gave
the digests of its record ``tests/port_trace_2_1.sha256`` in all eleven
recorded runs. The stress run still fails on it at its last phase, so it
stays out of that record. Both fixed revisions passed all twelve bench runs
while their traces were written.

``tests/trace_compare.py`` compares two traces line by line and field by
field, each clock's lines in turn. A difference in ``reg_rdata`` is accepted
only at the read of ``ID`` (the access captured with address 0x0000, as
rebuilt from the pins) and only as the two revisions' ``ID`` values. A
difference in ``beam_tdata`` is accepted only in the snapshots whose
expected words differ between ``expected_a.txt`` and ``expected_eco.txt``
of the run's cases. The table gives the outcome of ``make trace-compare``.

=================================  ====  ==========================================
Comparison                         Runs  Differences
=================================  ====  ==========================================
fixed base against release 2.1     11    16 ``ID`` reads (0x5AB00301 to 0x5AB00303);
                                         ``job_reset`` as in section 2
fixed ECO against release 2.1      11    16 ``ID`` reads (to 0x5AB00304), snapshot 9
                                         of ``zones``; ``job_reset`` as in section 2
fixed ECO against the fixed base   12    190 ``ID`` reads, snapshot 9 of ``zones``,
                                         snapshot 32 of ``stress`` (snapshot 5 of
                                         its ``settings`` case)
=================================  ====  ==========================================

The same comparison on a copy of the fixed base's traces with the lowest bit
of one beam word of the workload run flipped failed against both other
revisions (``make trace-compare-bad``)::

   run workload: differs beyond the ID reads
     line 16337: beam_tdata differs in snapshot 0
   TRACE COMPARE FAIL

2. The job_reset difference
===========================

In ``job_reset`` the master reads ``ZONE_BOUNDARY[0]`` and the bench asserts
``rst_core_n`` after the core has performed the read and before ``reg_ack``
rises. The acknowledge reaches ``reg_ack`` during the core reset, the master
lowers ``reg_req``, and the bench releases the core once it sees ``reg_ack``
low. The table lists the values that each ``clk_reg`` edge samples. The
port's registers are those of the fixed base, from a copy of the trace
wrapper that also prints them (scratch run jr-probe-1, not kept). Release
2.1's port has the same request level and synchronizer up to edge 7998, by
its RTL, and lacks ``req_level_last``.

=====  =======  =========  ==============  ========  =============  =============
Edge   reg_req  req_level  req_level_last  ack_sync  reg_ack (2.1)  reg_ack (fix)
=====  =======  =========  ==============  ========  =============  =============
7993   1        0          0               0         0              0
7994   1        1          0               0         0              0
7995   1        1          1               0         0              0
7996   1        1          1               1         0              0
7997   0        1          1               0         1              1
7998   0        0          1               0         1              1
7999   0        0          0               0         0              1
8000   0        0          0               0         0              0
=====  =======  =========  ==============  ========  =============  =============

The read is captured at edge 7993. The core performs it and raises its
acknowledge, and ``rst_core_n`` falls between edges 7994 and 7995, which
clears the core's acknowledge before the port's synchronizer has passed it
on. ``ack_sync`` is high for the one edge 7996, where ``reg_ack`` rises. The
master lowers ``reg_req``, and the request level falls at edge 7997. Release
2.1 drops ``reg_ack`` at edge 7998, because ``ack_sync`` is already low. The
fixed port also waits for ``req_level_last``, so ``reg_ack`` falls no earlier
than the second edge after the request level falls, at edge 7999. The wait
exists for a core reset that drops the acknowledge and then repeats the
access, whose late acknowledge the synchronizer must see end before the port
is idle. Here the core is still in reset, so no access is repeated and the
wait only lengthens the acknowledge by one edge. That is allowed, because
section 5 of the Sabha-BF Interface Specification times only phases
without a reset, and section 7 lets such an access be acknowledged during
the reset.

The bench releases ``rst_core_n`` at the first falling ``clk_core`` edge
after it sees ``reg_ack`` low, one ``clk_reg`` cycle later than on release
2.1. The core therefore stays in reset for three more ``clk_core`` edges
(25604 to 25606), and everything after that comes one ``clk_reg`` cycle
later. ``tests/cases/trace_job_reset.txt`` lists the four added lines. Once
they are taken out, the two traces agree field by field in every port but
the inputs that the bench fills with random values while they are idle
(``stave_tdata`` and ``stave_tuser`` with ``stave_tvalid`` low, and the
request fields with ``reg_req`` low, 36 lines), because the bench draws them
at other times once its sequence has moved.

3. Records
==========

``make port-trace`` now checks the fixed base, the revision that ships, on a
patched copy of ``rtl/`` under ``build/sabha_bf_fix/rtl``, against
``tests/port_trace.sha256``. ``make eco-trace`` checks the fixed base against
that record and the fixed ECO revision against ``tests/eco_trace.sha256``,
and then compares the two field by field. Both records hold all twelve runs,
the stress run included, because it passes on both fixed revisions. Release
2.1's record is kept for ``make trace-compare``.

4. ZONE_COUNT above 16
======================

Section 6 of the Sabha-BF Interface Specification lets ``ZONE_COUNT`` 17 to
31 act as 16. The model stopped with an error when such a count met zone 15,
and now limits the count to 16 as the specification says. ``python3
model/test_model.py`` checks that 0 acts as 1 and that every value from 17
to 31 gives the steps of 16, with the zone held at 15, and the check fails
with the limit lifted (``--corrupt zones``).

The ``zone_sweep`` case, which runs only inside the stress run, already
reaches zone 15 in its snapshot 16. The stress case itself cannot reach
zone 15, because it is sent at the saturated rate, so all its writes come
before snapshot 0, and its 8 snapshots take the zone at most to 8. ``zone_sweep`` now writes
``ZONE_COUNT`` = 31 before snapshot 17, whose step is taken at zone 15. A
zone above 15 would wrap to zone 0, whose boundary has passed, and the
generator checks that zone 0's curvature would change snapshot 17. The
expected words are unchanged, and the bench reads ``RANGE`` before snapshot
18. Both fixed revisions pass the stress run at 12.5 ns and 10 ns.

A copy of the fixed base whose focus sequencer drops its zone 15 term
(``zone != 4'd15``) was run in the stress run with the new case and with the
former ``zone_sweep`` case (scratch run zone-mutant-1). The former case
passes it, because a count of 16 already stops the crossing. The new case
fails it in snapshot 17 of ``zone_sweep``::

   BENCH FAIL beam word 2176 (snapshot 17): got tuser 00 tlast 0 tdata 00020000,
     expected 00 0 fffc0001 (at 2234500000, core cycle 178760)

The RTL itself passes the new case on both fixed revisions and on release
2.1, whose stress run fails only at its last phase.

5. Bench runs of the fixed revisions
====================================

The twelve runs were built from each revision's design description (made by
``eco/design.py`` with ``--revision base`` or ``--revision eco``) and run with
``tests/bench_100.sh`` (``BENCH_100_DESIGN``) at 10 ns, then with the same
binaries at 12.5 ns. The table gives the outcome.

=================  ==========================  ==========================
Revision           12.5 ns                     10 ns
=================  ==========================  ==========================
fixed base         12 of 12 pass               12 of 12 pass
fixed ECO          12 of 12 pass               12 of 12 pass
=================  ==========================  ==========================

The saturate run gives ``FIGURE snapshot_cycles 5641`` in all four. These
builds leave out ``--assert``, as ``tests/bench_100.sh`` does. A scratch
build of each revision with ``--assert`` then ran the same 24 runs with the
RTL's concurrent assertions, and all 48 passed with no warning or failed
assertion (run bench-fix-assert-1). The four-state simulator and sign-off's
bench check were not run on the fixed revisions.

6. Run times
============

``make trace-compare`` took 27 min from scratch, three simulator builds of
about 8 min each and 12 runs per revision, beside other builds on the
machine. ``make eco-trace`` took 19 min, and ``make trace-compare-bad`` takes
under a minute on the traces that ``make trace-compare`` leaves.
