.. ==========================================================================
.. sequencer_proof.rst : focus sequencer proved against release 1.3
.. ==========================================================================

============================================================
Runs seq-1 to seq-4: the focus sequencer against release 1.3
============================================================

1. Result
=========

Release 2.0 registered the next count, the zone above (binary and one-hot),
the preparation step and the engine start one cycle ahead in
``rtl/focus_sequencer.sv``, 38 flops in all. Release 2.1 did not change the
file (``git diff 01f9e00 f9849f4 -- rtl/focus_sequencer.sv`` is empty), and
neither has any later commit. Its proof against release 1.3's file (commit
bf1e75a) had ended undecided (run speed-1, section 3).

The file is now proved equal to release 1.3's at every port, from reset, for
three lanes, by ``make sequencer-proof`` (run seq-1), in about 7 s on one
thread with Yosys, sby and z3. The same script passed with
``SEQUENCER_LANES`` at 4, 5 and 6, the other accepted lane counts. A second method, a cut at the registers of the same name, also
decided (run seq-2). The equivalence tool with a 3,600 s budget (run seq-3)
and ABC's engines on the miter without relations (run seq-4) did not.

2. What is proved
=================

Both sequencers get the same inputs, with the reset asserted in the first
cycle and every input free after it, later resets included. The registers
without a reset (the working copies, the engine's words, the product and
combination stages and the three start values, 16 in all) power up with the
same value in both, since they stand for the same flops. Nothing else is
constrained: the registers with a reset take their reset values, and the 38
added registers are free apart from their reset. The asynchronous reset is
read as acting in the cycle in which it is low.

The proof has two steps.

1. The RTL's three assertions on the added registers (``preparing_in_step``,
   ``ahead_of_preparation`` and ``engine_start_on_time``) are proved on the
   new sequencer alone by k-induction to depth 12. Induction closes over a
   window of seven cycles, because the engine start needs the precompute
   count below 6 and the stave at 0 in the precompute state, which only a
   few cycles of history show.
2. With those three relations assumed, the 15 ports and 29 shared registers
   of the two sequencers are proved equal by 1-induction. The shared
   registers serve as the induction's strengthening and are proved, not
   assumed.

The open reader takes no SVA, so the script rewrites each of the RTL's
concurrent assertions as an immediate one (``|->`` as ``->``, ``$isunknown``
as 0 in a two-state proof), and fails if any property is left or missed.
Each task also counts the checks in its model, so a check that the reader
drops fails the run. Four cover points show that the assumptions leave the
cases that matter reachable.

=================================  =========  ======================================
Step (run seq-1, one thread)       Time       Result
=================================  =========  ======================================
Relations, depth 12                2 s        proved, seven-cycle window
Ports and shared registers         2 s        proved, depth 2
Zone crossing reached              3 s        step 3
Ping taken reached                            step 2
Last lane's start load reached                step 9
Beam start of lane 0 reached                  step 9
=================================  =========  ======================================

3. Methods
==========

The table gives each method that was run, at its thread count, with its
outcome.

=======  ==================================  ========  ===========  =====================================
Run      Method                              Threads   Time         Outcome
=======  ==================================  ========  ===========  =====================================
seq-1    Induction with relations (sby,      1         7 s          equal, decided
         z3), ``make sequencer-proof``
seq-2    Cut at registers of the same name   1         12 s + 17 s  equal, decided
         (Yosys equiv), base by BMC
seq-3    The equivalence tool from reset,    2         3,219 s      no answer, 2,858 compare points open
         budget 3,600 s
seq-4    ABC pdr on the miter, ports only    1         1,800 s      no answer, timed out in frame 5
seq-4    ABC dprove on the same miter        1         1,566 s      no answer, its pdr timed out in
                                                                    frame 6
=======  ==================================  ========  ===========  =====================================

Run seq-2 paired the two sequencers by name with Yosys's ``equiv_make``,
after ``async2sync``, so that every register and net of the same name is a
cut point and the logic between cut points is compared. Three nets share a
name but not a meaning (``zone_above``, ``boundary_above`` and ``crossing``
are combinational in release 1.3 and follow the registered copies in the new
file) and were kept out of the pairing. ``equiv_simple -seq 4`` proved 533
of the 534 points, and ``equiv_induct -seq 12`` the last, the engine start.
The Yosys script was as follows, with release 1.3's module renamed
``focus_sequencer_reference`` and the three names in ``blacklist.txt``.

.. code-block:: text

  read_slang --ignore-assertions -G LANES=3 --top focus_sequencer_reference
             --top focus_sequencer reference.sv focus_sequencer.sv
  proc; async2sync; opt_clean
  rename focus_sequencer_reference gold; rename focus_sequencer gate
  equiv_make -blacklist blacklist.txt gold gate equiv
  hierarchy -top equiv; opt_clean
  equiv_simple -seq 4; equiv_induct -seq 12; equiv_status

These steps do not check the first cycles, so a 13-cycle bounded run from
reset of the seq-1 miter, with the relations not assumed and the engine
start added to the shared registers, stands for the base (17 s, no
difference).

Run seq-3 was ``tools/equiv_module.sh`` with its budget raised to 3,600 s on
two threads (the third thread ran seq-1 and seq-2 at the same time). The
tool compared from reset with the registers free, used 5,515 s of processor
time and 1.3 GB, and ended without an answer after 3,219 s. It found no
partner for 40 register bits (the 38 added flops and two bits of release
1.3's state register) and no relation between the registers, and 220 of its
compare points rest on the unpaired registers. Run speed-1 had stopped at
900 s with 1,183 points open.

Run seq-4 wrote the seq-1 miter as an AIG (885 latches, 24,700 AND gates)
with the ports as its only properties, no relations and no shared
registers, after ``setundef -init -zero``, so the registers without a reset
start at 0 in both, and with the constraints folded in. ``pdr -T 1800``
stopped in frame 5 (493 blocked cubes, 6,468 SAT calls, no counterexample).
``dprove -F 8 -T 1500`` found no difference in 5 frames of BMC, cut the
miter to 689 latches and 13,903 AND gates by latch correspondence and k-step
induction up to K = 8, and left it undecided after interpolation and 1,500
s of pdr, in frame 6. A BMC of the same miter reached only 6 frames in 40 s.
The two 10 by 24 bit multipliers of the start value engine, one in each
sequencer, make every SAT call slow, and without the relations nothing
pairs the added registers. The SMT proof of run seq-1 had the same trouble
with yices, whose base case stopped at step 1 for 30 minutes, and went
through with z3.

4. Bad inputs
=============

``make sequencer-proof-bad`` runs the proof on two broken copies, and both
fail. With ``zone_above`` of the new file updated to ``zone + 2`` the
relations step fails in its base case at step 2, on
``ahead_of_preparation``. With release 1.3's ``gk_times_961`` formed from
``product << 5`` in place of ``product << 6`` the relations pass, the ports'
induction fails on ``register_gk_times_961``, and the search from reset that
follows finds ``start_phase`` differing at step 7. Run seq-2's cut left 28
and 22 points unproved on the same two copies.

5. Not covered
==============

The proof is of the RTL at three to six lanes, and the netlist is left to
``make equiv``. The release of the reset is not judged, since the reset is
read as synchronous. The ECO revision's patched sequencer was not proved
against a patched release 1.3. The equivalence tool still gives no answer
on this unit, so the proof rests on the open tools.
