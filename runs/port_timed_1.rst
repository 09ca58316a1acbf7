.. ==========================================================================
.. port_timed_1.rst : timed proof of the fixed register port
.. ==========================================================================

============================================================
Run port-timed-1: the register port over time
============================================================

1. Result
=========

The register port with the register port patch (the fixed port) holds every
claim of section 3 at both grades, proved without a depth bound by the model
checker's property directed reachability (sby with ABC). Release 2.1's port
fails the capture claim at both grades, with the trace of section 6. The
fixed port with the survivor of seed 3, mutant 16 fails at both grades
(section 7), so that survivor is now caught by this check and is no longer
counted as proved. ``make port-timed-check``, ``make port-timed-check-bad``
and ``make port-timed-check-mutant`` repeat the runs, and ``make checks``
runs all three.

A proof here has no depth bound: the model checker ends only with an
inductive invariant, which it checks again, so a pass covers traces of any
length from the start state. The searches on the failing ports and the
reach cases run to 480 steps (600 ns, 15 ``clk_reg`` periods), and each
ends with a trace, which needs no bound. The table gives each run of
``tests/port_timed_check.sh`` (run port-timed-1, one thread per proof, four
at once) and its wall time.

==========================  ==================  ============  ============
Task                        Outcome             12.5 ns       10 ns
==========================  ==================  ============  ============
fixed, quiet (lemmas)       proved              76 s          23 s
fixed, capture              proved              0 s           0 s
fixed, data                 proved              221 s         99 s
fixed, rise                 proved              171 s         70 s
fixed, fall                 proved              137 s         65 s
fixed, three reach cases    each found          2 to 3 s      2 to 3 s
release 2.1's port          counterexample      17 s          20 s
fixed port with the mutant  counterexample      7 s           6 s
==========================  ==================  ============  ============

``make port-timed-check`` took 429 s of wall time and ended with status 0,
``make port-timed-check-bad`` 21 s and ``make port-timed-check-mutant``
8 s, both with status 0 because their runs failed as they must. With a time
limit of 2 s (``PORT_TIMED_LIMIT=2``) the fixed port's script stopped at
its first proof with ``PORT TIMED FAIL`` and status 1, so a time-out is not
taken for a pass.

2. Model
========

``tests/formal/port_timed_check.v`` drives the RTL's own ``register_port``,
``sync_2ff`` and ``reset_sync`` (the fixed port is ``rtl/`` with the register
port patch applied to a copy in ``build/formal/port_fixed``). One solver step
is 1.25 ns. ``clk_reg`` takes 32 steps and ``clk_core`` 10 steps (12.5 ns)
or 8 (10 ns), both from a free phase, so every phase between the clocks at
that resolution is covered. The periods are exact, and neither clock drifts.

Both reset inputs are free at every step after the first two edges of each
clock, so that resets of one step (1.25 ns) and longer, of either domain
alone, overlapping or in any order, are covered. ``rst_core_n`` passes the
core's ``reset_sync`` and ``rst_reg_n`` the register clock's, as in
``sabha_bf``.

Each crossing wire is a free delay of 0 to one core period, the crossing
constraints' bound: the request level to the request synchronizer, the held
fields to the register file, and the acknowledge level and the read data to
the port. The request level's wire is inside the port, so the proof script
cuts it out of the elaborated port and drives the synchronizer's input from
the delay. A wire may take its new value at any step and must have it once
the change is one core period old.

The register file is its acknowledge as in the RTL (``core_ack <=
core_req``, cleared by the core reset), and an access is performed when
``core_req && !core_ack``. Every access is a read that returns a tag, the
bit of the address it sees at that edge. The master's tag is free at every
step, so one bit is enough for the solver to give the access under test a
tag that differs from every other.

The master may change ``reg_req`` at any step, not only at ``clk_reg``
edges. It raises a request only with ``reg_ack`` low once its last
handshake is over (``reg_ack`` seen high and then low), and lowers it while
``reg_ack`` is high or at any time once an edge outside a port reset has
seen it, which covers the early release that section 5 of the interface
specification allows. In a port reset it may withdraw its request or raise
a new one.

3. Claims and lemmas
====================

The claims are proved in four groups, one task each. The lemmas are proved
first and the proofs of the claims take them as given. Without them a
single proof of all claims was still undecided after 25 minutes (scratch
run). The searches on release 2.1's port and on the mutant take no lemma
as given, so their traces rest on the model alone.

================  ============================================================
Group             Claim
================  ============================================================
quiet (lemma)     The core's acknowledge at the port is low once the request
                  level has been low for 50 steps at 12.5 ns (62.5 ns), 40
                  at 10 ns (50 ns)
quiet (lemma)     A request is captured only where the request level has
                  been low that long, and both stages of the acknowledge
                  synchronizer are low at the capture
capture           A request raised with ``reg_ack`` low is captured at the
                  first edge that sees it outside a port reset and its
                  release
capture           ``reg_ack`` is low while ``rst_reg_n`` is asserted
data              At each rise of ``reg_ack``, ``reg_rdata`` holds the tag
                  of the access captured last, and it holds while
                  ``reg_ack`` is high
rise              With no reset since the capture, ``reg_ack`` rises at the
                  third edge after the capture or later, and by the fifth
                  (12.5 ns) or fourth (10 ns)
fall              With no reset since the capture, ``reg_ack`` falls at the
                  third edge after the one that first sees ``reg_req`` low
                  with ``reg_ack`` high, or later, and by the fifth or fourth
================  ============================================================

Three reach tasks show that the assumptions leave the cases that matter
open, each by a trace: a read acknowledged with its own tag after a port
reset of fewer than one core period's steps while the last access's
acknowledge was still high at the port, a read acknowledged after a core
reset repeated its access, and a rise at the fourth edge after the capture.
The release and mutant runs add that the claims can fail in this model.

4. The wait after the request level falls
=========================================

After the request level falls at a ``clk_reg`` edge, the low level reaches
the request synchronizer within one crossing wire. Its first stage takes it
at the next core edge, at most one core period later, ``core_req`` falls one
period after that and ``core_ack`` one more. The acknowledge wire adds a
second crossing, so the acknowledge is low at the port two wires and three
core periods after the level falls: 62.5 ns at 12.5 ns and 50 ns at 10 ns. A
core reset only clears those flops, and once released they take the low
level, so the late acknowledge of an access repeated after a core reset ends
within the same time.

The fixed port lowers ``reg_ack`` no earlier than the second edge after the
request level falls, so the next request is captured at the third edge at
the earliest. Its acknowledge can rise at the fourth, from the value that
the synchronizer's first stage sampled at the second edge, 80 ns after the
fall and so after the late acknowledge has ended.

The quiet lemma is that bound, and it is exact in the model: with 49 steps
(61.25 ns) at 12.5 ns or 39 steps (48.75 ns) at 10 ns the lemma fails with a
trace (scratch runs of the same task with the bound lowered by one step).

A port reset clears the request level when ``rst_reg_n`` is asserted. The
port and its acknowledge synchronizer stay in reset until the reset
synchronizer's second edge after the release, so the synchronizer's first
stage first samples at the third edge, more than 80 ns after the
assertion.
A ``rst_reg_n`` pulse of any length down to one step is therefore covered,
with the synchronizer's reset as the condition (section 7).

5. Latency
==========

The rise and fall claims hold the lower bound of three edges and the upper
bounds of the latency table of section 5 of the interface specification.
At 12.5 ns the model reaches a rise at the fourth edge, but a search to 480
steps found none at the fifth (scratch run). The table's fifth edge is not
contradicted, but the model has no metastability that would need it.

6. Release 2.1's port
=====================

Release 2.1's port fails the capture claim at both grades, in a search to
480 steps (600 ns) that takes no lemma as given. At 12.5 ns the trace runs
as follows, with times from the start of the trace.

1. A read is captured at 161.25 ns. Its acknowledge reaches the port at
   195 ns, and ``reg_ack`` rises at the third edge after the capture
   (281.25 ns).
2. ``rst_core_n`` is pulsed low for one step four times from 201.25 to
   263.75 ns, which holds the core in reset to 281.25 ns and drops its
   acknowledge.
   Once released, the core repeats the read, whose acknowledge reaches the
   port at 320 ns.
3. The master lowers ``reg_req`` at 320 ns. The request level falls at the
   next edge (321.25 ns), at which the acknowledge synchronizer's first
   stage takes the repeat's acknowledge.
4. ``reg_ack`` falls at the following edge (361.25 ns), because the
   synchronizer's output is still low, and the repeat's acknowledge moves to
   that output at the same edge.
5. The master raises the next request at 396.25 ns, with ``reg_ack`` low.
   At the next edge (401.25 ns) the port is not idle, because the
   synchronizer's output is high, and the request is not captured.

The 10 ns trace has the same course: capture at 161.25 ns, ``reg_ack`` high
at 281.25 ns, the repeat's acknowledge at the port from 315 ns, the request
level low at 321.25 ns, ``reg_ack`` low at 361.25 ns, the next request
raised at 400 ns and not captured at 401.25 ns. This is the fault of the
stress run's last phase (record verification-1, section 9), found here
without the master's change of fields.

7. Survivor seed 3, mutant 16
=============================

The survivor makes the acknowledge synchronizer's first stage a flop
without reset. It is applied to release 2.1's port, and the register port
patch is applied after it, since the patch's hunks do not reach the changed
line. The copy fails the rise claim at both grades, and at the same edge
the read data of an earlier access. The 12.5 ns trace:

1. A read is captured at 161.25 ns while the core is held in reset by two
   one-step pulses of ``rst_core_n``.
2. ``rst_reg_n`` is pulsed low for one step at 192.5 ns, which clears the
   request level. The core has already taken the request from its
   synchronizer and performs the read at 225 ns (tag 1). Its acknowledge
   reaches the port at 226.25 ns. One-step core resets at 228.75 and
   236.25 ns drop it in the core, and the wire holds it at the port until
   241.25 ns.
3. The reset synchronizer releases the port at 241.25 ns, 48.75 ns after
   the assertion. At that edge the mutant's first stage, which has no
   reset, takes the acknowledge, which is still high at the port.
4. The master's new request (tag 0), raised in the reset, is captured at
   the next edge (281.25 ns). ``reg_ack`` rises at 321.25 ns, one edge
   after the capture, with the read data of tag 1.

The earlier timed model (``tests/formal/ack_timing_check``, record
verification-1, section 2) proved the core's acknowledge low at the edge
that ends a port reset. It had no crossing wires, so its acknowledge fell
within three core periods (37.5 ns), under the 41.25 ns from a one-step
reset to that edge at the earliest. With wires of one core period each the
fall takes up to 62.5 ns and the claim fails, so that proof does not cover
the constraints. The model is removed, and ``make survivor-proofs`` no
longer lists seed 3, 16. ``make port-timed-check-mutant`` must see the
mutant fail. The bench cannot show it, because its simulation has no wire
delays.

8. Not run or open
==================

- Clock drift and jitter are not modelled. Each clock has its exact period,
  and phases are covered at 1.25 ns.
- Each crossing carries one tag bit, so skew between the bits of a bus is
  not modelled. Every bit has the same path and bound.
- A synchronizer's first stage takes the old or the new value of a wire
  that changes near its edge, through the wire's free delay. Metastability
  that lasts past the next edge is not modelled.
- The register file's data path and address map are replaced by the tag.
- The upper bound of five edges at 12.5 ns is proved but was not reached in
  a 480-step search (scratch run).
- The claims were not run on the fixed ECO revision's netlist. The bench was
  not run here.
