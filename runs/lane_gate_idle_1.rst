.. ==========================================================================
.. lane_gate_idle_1.rst : lane gate idle check in the gate enable probe
.. ==========================================================================

============================================================
Lane gate idle check: gates held open outside reset
============================================================

The gate enable probe had ended with nine mutants neither caught nor proved
(run probe-2): ``clock_enable``, ``lane_use[lane]`` and ``busy`` stuck at 1
in each of the three lanes. Each holds the lane's gate open at every edge
outside reset, so only power changes and every bench run passes. The lane
clock check with the sequencer driving the lanes stayed undecided on them.
The RTL is unchanged, and the sign-off bench is unchanged.

1. Rule
=======

The specification said that a lane with no beam in the last pass keeps its
gate open until its last word of the previous pass has left the pipeline,
and is gated off after that. That sentence gives no edge count and says
nothing of the stretches between snapshots or after a reset, so it could
not be checked as written. Section 8 of the specification now gives the
bound, derived from the RTL's registered enable, the lane's seven valid
stages and the enable's reset value.

.. code-block:: text

  lane gate may pass edge n  only if  lane_use(n-1)
                                  or  lane_valid(m) for some m in n-8 .. n-1
                                  or  the core reset is asserted at edge n-1

``tests/lane_gate_idle.sv`` checks it at every rising edge of ``clk_core``
outside reset, for each lane. It is bound to ``rotation_array`` and reads
the gate's enable there, and it takes the bound from the array's own inputs
(``lane_use``, ``lane_valid``, ``rst_n``), not from the terms that the
mutants change. The probe builds it into both forms, and the assertions are
armed after the first core reset as the probe's other assertions are.

2. Bound against the RTL
========================

To show that every term of the bound is needed, a scratch copy of the check
under ``build/``, with a plusarg that weakens one term and counters of the
edges, was run on the patched base RTL (release 2.1's ``rtl/`` with
``eco/register_port.patch``), whose twelve runs all pass
(run lane-idle-bound, zeros start). The table gives the outcome.

=====================================  ==========================================
Form of the bound                      Twelve runs from zeros
=====================================  ==========================================
As written                             12 pass
Valid words in 7 edges, not 8          12 fail, lane 2 as the first snapshot's
                                       last pass starts (78 to 338 us)
Without ``lane_use``                   12 fail, lane 0 as the first snapshot
                                       starts (14 to 274 us)
Without the edge after reset           12 fail at 244 ns, lane 0
=====================================  ==========================================

In every run the seven-edge form fails 5,132 cycles after the form without
``lane_use``, which is ten passes of 512 cycles and 12 cycles of
preparation and pipeline. So the window of eight edges is met exactly where
lane 2, which has no beam in the last pass, drains its words of the pass
before, and ``lane_use`` is needed for the start values that the lanes take
before their first valid word.

In all twelve runs of the form as written, counts in the check show the
enable open at exactly the edges that the bound allows, for every lane, so
the bound is as tight as the RTL. In the ``workload`` run a lane
may pass 45,154 of 59,425 edges (lanes 0 and 1) and 41,058 (lane 2), that
is 76.0% and 69.1%, the shares that section 8 gives from sign-off's
activity of the routed base. A gate held open passes the other 14,271 and
18,367 edges.

3. Real design and mutants
==========================

The check passed on the release RTL and on every patched tree, and caught
each of the nine from zeros in the ``workload`` run at 256 ns, the second
edge after the core reset. The table gives the runs.

================  ========================================  ==================  ============
Run               RTL                                       No mutant           Nine mutants
================  ========================================  ==================  ============
probe-3, probe-4  release 2.1 (``rtl/``)                    55 of 60, stress    9 caught
                                                            left out
lane-idle-port    ``rtl/`` + register port patch            60 of 60            9 caught
lane-idle-eco     ``rtl/`` + sequencer and register port    60 of 60            9 caught
                  patches, ``+revision=eco``
================  ========================================  ==================  ============

The runs lane-idle-port and lane-idle-eco used the register port patch of
commit 0b34c82 and the bench of that commit, which expects release 2.1's ID
values, so the ECO tree had its revision field set to 0x02 for
``+revision=eco``. They were repeated with the later register port patch of
commit a28927b, in which ``reg_ack`` follows ``ack_sync`` over the stretched
request level (runs lane-idle-port-2 and lane-idle-eco-2). They were then
repeated as the fixed revisions are made, with that patch, their revision
patches (0x03 and 0x04) and the bench of commit 4d1f3f4, which expects those
values with ``+revision=base`` and ``+revision=eco`` (runs lane-idle-base-3
and lane-idle-eco-3). Each of the four gave 60 of 60 and 9 caught.

The stress run fails on release 2.1 from every start by the found fault of
the register port, after 4,118 us, and the probe leaves it out. On every
patched tree it passes with the check bound in. The first form (commit
e300c09) has the same lane enables, and its copy without a mutant passed 55
of 60 with the check bound in, the stress run left out.

4. Probe
========

Run probe-4 (``make gate-enable-probe`` at 2f4537c with
``GATE_PROBE_THREADS=4``, 1,758 s) closed with this line.

.. code-block:: text

  GATE PROBE PASS every enable mutant is caught or proved to change no port
  (83 caught, 5 proved, 0 failed; left out test=stress; 1758 s)

Run probe-3 (the same script at c06de78, whose check differs only in its
comments) gave the same counts in 1,813 s. The table compares them with run
probe-final.

============  ==================  ================  =======  ==========
Form          Run                 Caught            Proved   Neither
============  ==================  ================  =======  ==========
Release 2.1   probe-final         71 of 84          4        9
Release 2.1   probe-3, probe-4    80 of 84          4        0
First form    all three           3 of 4            1        0
============  ==================  ================  =======  ==========

The check is now the first failure of eighteen lane mutants, the nine stuck
at 1 and the nine inversions of the same terms, which were caught before
by later failures. No lane clock check runs, because no lane mutant
survives. The probe still took about as long as run probe-2 (1,776 s),
with the machine shared with other jobs (load average 9 to 12 during run
probe-3).

5. Not covered
==============

- The check is one-sided. It bounds the edges that a gate passes and does
  not require an edge. The nine mutants that shut a gate too early are
  caught by the bench's own checks in the ``workload`` run, as before.
- It runs only in the probe. Sign-off's bench and mutant draws are
  unchanged, so survivors of those draws in the lane enables (seed 1, 93
  and seed 2, 20) are not judged by it.
- The nine are caught right after the reset. That the bound also holds the
  gate at the end of a last pass and between snapshots is shown by the
  weakened forms of section 2 and by the counts, not by a mutant that acts
  only there.
