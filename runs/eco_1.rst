.. ==========================================================================
.. eco_1.rst : functional ECO on the routed base
.. ==========================================================================

==================================================
ECO 1: a ping start outranks a zone crossing
==================================================

1. Result
=========

The functional ECO of the specification's section 13 was applied by
``make eco`` to the current routed base (the build with the and2_0
padding). The patch in ``eco/`` swaps the priority of the curvature choice
in the focus sequencer. The synthesized patched RTL gives a new next state
to 24 registers, ``u_focus_sequencer.multiplier_x[23:0]``, and to no other.
No register is added or removed, so the ECO places no flop and touches no
clock leaf or scan chain. The estimate of one flop in the requirements is
not needed, because the choice reads ``ping_seen`` and ``crossing_seen``,
which the base already registers.

The sign-off run ``eco_dev3`` (every group but the decks) passed 28 checks.
Only ``record`` failed, because ``runs/signoff.csv`` has no row for
``sabha_bf-eco`` yet. The ECO netlist was proved equal to the patched RTL
by the equivalence tool in 15 s.

::

    PASS  frozen       9 of 9 items passed, 116 s
    PASS  equiv        6 of 6 items passed, 171 s
    PASS  slack        45 of 45 items passed, 294 s
    PASS  goals        5 of 5 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL sabha_bf-eco (not signed off): 28 passed; failed: record; not applicable: rebuilt, levels, faults; not run: drc, lvs

2. Changes
==========

The patch script compares every register's next state in the two
synthesized netlists over 4,096 random patterns and copies the new cones.
It takes a net from the routed database instead wherever an exhaustive run
over the joint leaves proves a database net equal, the one driven nearest
the changed registers first. The table lists what the stage did and what
sign-off's frozen check counted.

+----------------------------------+----------------------------------------------+
| figure                           | value                                        |
+==================================+==============================================+
| registers with a new next state  | 24 (``multiplier_x[23:0]``)                  |
+----------------------------------+----------------------------------------------+
| gates copied from the patched    | 79 (25 a22o, 19 a221oi, 22 o22ai and 13      |
| netlist                          | others)                                      |
+----------------------------------+----------------------------------------------+
| nets taken from the database     | 33                                           |
+----------------------------------+----------------------------------------------+
| buffers added by repair          | 28                                           |
+----------------------------------+----------------------------------------------+
| cells added, sign-off            | 107                                          |
+----------------------------------+----------------------------------------------+
| cells removed, sign-off          | 110 (72 gates of the old choice, 30 buffers, |
|                                  | 6 inverters, 2 NANDs)                        |
+----------------------------------+----------------------------------------------+
| cells resized and moved          | 0 and 0                                      |
+----------------------------------+----------------------------------------------+
| added or moved, against 300      | 107                                          |
+----------------------------------+----------------------------------------------+
| nets rerouted, stage / sign-off  | 253 / 395                                    |
+----------------------------------+----------------------------------------------+
| router and antenna violations    | 0 and 0, with no repair round of diodes      |
+----------------------------------+----------------------------------------------+
| run time                         | 11 s for the stage, 43 s for ``make eco``    |
|                                  | and the proof, from the patched RTL          |
+----------------------------------+----------------------------------------------+

Sign-off counts more rerouted nets than the stage, because the router also
moves wires of neighbouring nets. Fill is counted by neither.

3. Before and after
===================

The base figures are those of sign-off's run ``layout4`` on the same base
database. The ECO figures are from ``eco_dev3``.

+--------------------------------------+-------------------+-------------------+
| figure (sign-off)                    | base              | ECO               |
+======================================+===================+===================+
| setup slack, func, ss                | +0.616 ns         | +0.616 ns         |
+--------------------------------------+-------------------+-------------------+
| setup slack, shift, ss               | +2.512 ns         | +2.498 ns         |
+--------------------------------------+-------------------+-------------------+
| hold slack, ff / ss                  | 0.129 / 0.460 ns  | 0.129 / 0.460 ns  |
+--------------------------------------+-------------------+-------------------+
| clock skew, latency                  | 0.307, 5.028 ns   | 0.307, 5.028 ns   |
+--------------------------------------+-------------------+-------------------+
| placed cells                         | 47,750            | 47,747            |
+--------------------------------------+-------------------+-------------------+
| cell area                            | 456,829 um2       | 456,832 um2       |
+--------------------------------------+-------------------+-------------------+
| wire length                          | 2,025,134 um      | 2,030,280 um      |
+--------------------------------------+-------------------+-------------------+
| router violations                    | 0                 | 0                 |
+--------------------------------------+-------------------+-------------------+
| DRC markers                          | 0                 | not run           |
+--------------------------------------+-------------------+-------------------+
| power, ss (estimate)                 | 96.93 mW          | 96.94 mW          |
+--------------------------------------+-------------------+-------------------+
| static IR drop (estimate)            | 0.456 %           | 0.456 %           |
+--------------------------------------+-------------------+-------------------+

The paths into ``multiplier_x`` are the ones that the ECO rebuilt. The flow's
own timing on extracted wires gives them as follows, against the 1 ns that
the specification keeps for the curvature load paths.

+--------------------------------------+-------------------+-------------------+
| path into ``multiplier_x[*]/D``      | base              | ECO               |
+======================================+===================+===================+
| worst setup slack, slow              | +2.234 ns         | +2.194 ns         |
+--------------------------------------+-------------------+-------------------+
| worst hold slack, fast               | 0.332 ns          | 0.334 ns          |
+--------------------------------------+-------------------+-------------------+

4. Attempts
===========

The stage was developed on a copy of the base build taken before the
and2_0 padding landed, with the copy's own extracted wires (``ECO_BASE``
and ``ECO_BASE_SPEF`` set to it). Four attempts were needed there, and the
last one passed the same sign-off groups as above (110 cells added, setup
+0.681 ns and hold 0.161 ns, as on the copy itself). Their causes and fixes
follow.

Long register inputs. The new gates first started at the mean of the pins
that they connect to, which pulled the last gate of each bit toward the
shared select nets. After routing, extraction gave 0.83 ns of slew on
``eco_cell_52/Y`` into ``multiplier_x[23]/D`` (limit 0.75 ns), where the
placement estimate had read 0.59 ns and the global route 0.88 ns. The gates
now start where the removed gates of the same registers stood, and repair
runs twice, on the placement and then on the global routes of the changed
nets. No slew or capacitance miss remains.

Moved base cells. The first repair of the changed nets legalized 122 cells
of the copy, 95 of them and2_0, because the copy breaks the padding that
the flow now sets around and2_0 (160 faults in ``check_placement``). The
base's cells are now locked around every repair and legalization, and the
stage fails on any placement fault that the base did not already have.

A wrong patch. The patch first reused a gate of the base wherever the
database held a gate of the same name and function. The base's repair had
moved inverters across gates that kept their names (``rebuffer669``, an
inv_4 on ``multiplier_x[0]``, feeds ``_49102_``), and 220 gates of the
routed database compute another function than their synthesized namesakes.
The result differed from the patched netlist at 23 registers, and the
equivalence tool ended without an answer after its 900 s budget::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search reached the end of its wall budget

A net is now taken from the database only where the database's own netlist
is proved equal, and the stage compares the routed netlist with the patched
one over random patterns before the proof. That check fails on the base's
netlist with 24 registers and passes on the ECO's.

Far select nets. Among equal nets, the first one in the netlist was taken,
and 23 gates read a select net driven 1,070 um away, at the sequencer's
state register. The nearest equal net is now taken. On the copy, added
cells fell from 116 to 110 and the added wire length from 8.1 mm to 5.2 mm.

5. Checks
=========

The table lists the project's own checks of the ECO revision on the current
base.

+----------------------------------+------------------------------------------------+
| check                            | result                                         |
+==================================+================================================+
| equivalence with the patched RTL | EQUIVALENT, scan_en held at 0                  |
+----------------------------------+------------------------------------------------+
| random patterns after the stage  | 5,826 registers agree in 4,096 patterns        |
+----------------------------------+------------------------------------------------+
| ``tests/eco_cells.py``           | 107 added and 0 moved; fails on a log of 310   |
+----------------------------------+------------------------------------------------+
| ``tests/eco_trace.sh``           | base trace unchanged in all 11 runs; the ECO   |
|                                  | revision differs in the zones run alone, in    |
|                                  | snapshot 9 alone; fails when given the base    |
|                                  | RTL                                            |
+----------------------------------+------------------------------------------------+
| ``tests/scan_shift.sh``          | 9 chains, 5,821 flops, no mismatch             |
+----------------------------------+------------------------------------------------+

6. Whole run on the rebuilt base
================================

The stage was then run on the rebuilt base of commit 190abc6, whose
padding keeps and2_0 and conb_1 apart from their neighbours, and the ECO
revision got a whole sign-off run with ``--record`` (run eco-2, commit
e51e50c). Its verdict was::

    PASS  frozen       9 of 9 items passed, 208 s
            note: placement: frozen.except allows 110 changes
    PASS  drc          3 of 3 items passed, 1364 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS sabha_bf-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The stage printed the following summary.

::

    eco: cells added 107, removed 110, resized 0, moved 0 (fill aside)
    eco: 79 gates from the patch, 28 buffers and diodes, 110 dead gates and diodes removed
    eco: 253 nets rerouted
    eco: antenna violations 0 after 0 repair rounds, router violations 0

The table compares the ECO revision with its base, both from sign-off.

==========================  ================  ================
Figure                      Base (layout-4)   ECO (eco-2)
==========================  ================  ================
setup slack, func, ss       +0.616 ns         +0.616 ns
setup slack, shift, ss      +2.512 ns         +2.498 ns
hold slack, ff / ss         0.129 / 0.460 ns  0.129 / 0.460 ns
clock skew, latency         0.307, 5.03 ns    0.307, 5.03 ns
placed cells                47,750            47,747
wire length                 2,025,134 um      2,030,280 um
DRC markers, LVS            0, pass           0, pass
IR drop, power (estimates)  0.456%, 96.93 mW  0.456%, 96.94 mW
cells added, moved                            107, 0
==========================  ================  ================

The own checks of the ECO revision passed after the run: the equivalence
proof of the ECO netlist against the patched RTL, the cell count (107
against 300), the port cycle trace (the base unchanged in all 11 runs, the
ECO revision different only in snapshot 9 of the zones run) and the scan
shift through all nine chains.

7. Open
=======

* Changed registers are found over 4,096 random patterns, not by a proof.
  The equivalence proof of the result is what decides.
* ``frozen.except`` is the list of removed cells that the stage writes, so
  sign-off takes the stage's word for them. The equivalence proofs guard
  that the removals were right. For release 1.1 the patch computation also
  predicts the dead cells from the base's routed netlist alone, and the ECO
  cell check fails on any removal outside that prediction. On the release
  1.0 base it predicted and found the same 110 cells, and a copy of the ECO
  DEF with one more cell removed (``_50318_``, an or2) failed it::

      /tmp/eco_cells_bad/7_eco.def: _50318_ (sky130_fd_sc_hd__or2_1) removed but not predicted
      ECO CELLS FAIL
* The patch has 79 gates and no flop, where the requirements estimate about
  40 gates and one flop. The choice reads ``ping_seen`` and
  ``crossing_seen``, which the base already registers, and it is 24 bits
  wide.
