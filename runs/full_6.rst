.. ==========================================================================
.. full_6.rst : release 1.1 repeated from a clean checkout on a new machine
.. ==========================================================================

============================================================
Run full-6: release 1.1 repeated on a new machine
============================================================

1. Run
======

The machine that ran full-5 was replaced by one with Debian 13 and sign-off
version 1.6d, and the build folder began empty. ``make signoff
SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit ecf1f66 beside the
lock. Commit ecf1f66 builds what release 1.1 (commit dc7b8ff) builds: the
commits between them change only documents, run records and one failure
message of a report script. The run took 58 min and ended with exit code 0.
``make handoff handoff-check`` followed in the same clone (run handoff-4,
3 min, exit code 0). The verdict lines follow::

    PASS  drc          3 of 3 items passed, 1178 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sabha_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  frozen       9 of 9 items passed, 194 s
    PASS  drc          3 of 3 items passed, 1345 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sabha_bf-eco: 31 passed; not applicable: rebuilt, levels, faults

2. Figures
==========

Every figure of sign-off's report equals that of run full-5, as the flow is
repeatable from the same commit: setup +0.543 ns (func, ss) and +2.410 ns
(shift, ss), hold +0.125 ns (ff), power 75.909 mW in the base and
75.916 mW in the ECO revision, 35,681 and 35,706 logic cells, 46,903 and
46,908 placed cells, utilization 46.89%, IR drop 0.38% (6.1 mV), mutants
26 of 30 and 18 of 20 with the same six survivors, and the ECO's 98 cells
added, 0 moved and 93 removed. The own checks gave the figures of full-5:
scan shift through all nine chains (783 bits each), reset check, port cycle
trace of 11 runs, clock skew 0.363 ns and insertion 4.769 ns, ECO provision
density 50.1%, floorplan 46.50% placed, power report 75.909 mW, ECO
equivalence proof EQUIVALENT, ECO cell check, ECO cycle trace (only
snapshot 9 of the ``zones`` run differs) and the ECO's scan shift.

Within the ECO trace check, the port trace script prints
``PORT TRACE FAIL run zones differs from the record`` for the ECO netlist;
that difference is the ECO's function, and the ECO trace check then
passes because it lies in snapshot 9 alone, as in full-5.

The hand-off checks passed: the LEF pin check twice, the Liberty arc check
six times and the timing view check four times.

3. Continuous integration
=========================

``.ci/run`` on a clean clone of commit ecf1f66, with an empty HOME and only
PATH and the kit's variables set, passed on the same machine in 13 min.
