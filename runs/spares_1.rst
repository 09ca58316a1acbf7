.. ==========================================================================
.. spares_1.rst : spare cells, area recovery and the metal-only ECO
.. ==========================================================================

===============================================================
Runs trial-sp-1 to trial-held-2: spares and the metal-only ECO
===============================================================

1. Area for the spares
======================

Release 1.1 was placed at 46.498% (run full-5), about 120 um2 below the top
of the floorplan check's band of 46.0 +- 0.5%. The first spare plan (558
cells with ties, 4,080 um2) put the placed figure at 46.56% (run
trial-sp-1), above the band. The placement log showed where the area went::

    [INFO GPL-1013] Total timing-driven delta area: 40128.49 (+10.56%)
    [INFO GPL-0107] Timing-driven: repair_design delta area: 35924.455 um^2 (+9.45%)

The timing-driven iterations of global placement repaired slew and load on
intermediate placements and kept those buffers and sizes. The electrical
repair on the final placement then meets the same limits with far fewer.
Placement now takes back the resizing of its timing iterations
(``-keep_resize_below_overflow 0``) and leaves buffering to that repair
(run trial-sp-2). Two other settings were tried on the same placement and
dropped: a lower area price per period for the placer's repair changed the
added area by less than 0.1%, and power recovery by ``repair_timing`` at
placement changed no cell.

====================================  ==============  ==========  =========  ==============
Run                                   Placed area     Placed      Setup at   Electrical
                                                                  placement  repair buffers
====================================  ==============  ==========  =========  ==============
full-5 (release 1.1, no spares)       2,769,356 um2   46.498%     (+0.543    715
                                                                  signed)
trial-sp-1 (spares, buffers kept)     2,772,944 um2   46.56%      +0.218 ns  646
trial-sp-2 (spares, buffers left      2,756,812 um2   46.29%      +0.158 ns  3,807
to repair)
====================================  ==============  ==========  =========  ==============

Sign-off's slack, electrical, structure and placement checks passed on the
routed trial-sp-2 base (``--only``), with setup +0.431 ns and hold
+0.115 ns. The structure check lists nothing for the spares: their open
outputs and tied inputs are allowed as they are. The placed netlist was
proved equal to the RTL with the spare flops in the chains. The same
placement change had been tried for power in release 1.1 (run trial-pl-1,
+0.5 mW) and rejected there, and the power goal leaves room for it now.

2. Spare kinds
==============

The ECO group was first sized on the release 1.1 stage's own cells (24
``a221oi_1``, 23 ``a22o_1``, 24 ``o22ai_1``, 2 ``inv_1``, ``and2_4``,
``and3_4``, ``o2bb2ai_1`` and 22 buffers), with half as much again. The
patch must be synthesized onto the group's kinds, and that failed at once,
because synthesis needs a two-input NAND to map at all::

    ERROR: [MAP-001] the library needs an inverter, a buffer and a NAND or NOR of two inputs that may be used and have delay tables

With ``nand2_1`` added, synthesis mapped the patch as 109 gates, with 29
inverters and 12 ``o2bb2ai_1``, more than the group held, so each kind was
sized on the larger of the two counts (225 cells). The spare-kind
synthesis also numbers its nets apart from the base's, so the patch step
compares the registers' clocks by their drivers, not by net names.

3. Slew of the metal-only ECO
=============================

The first metal-only ECO (run trial-eco-1) took 109 spares, left 97 gates
dead on tie nets, moved the two revision ties, and added, moved or removed
nothing. Sign-off's frozen, slack and structure checks passed, and its
electrical check failed::

    fail slew/func/ss_100C_1v60: 165 pins over; worst spare_eco_44/B2 1.904 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 2 pins over; worst _34467_/Y 157.1 fF (at most 115.4)

The patch takes four decode nets of the base that it proves equal, and
their roots (two ``inv_1``, an ``and2_2`` and an ``or2_2``) had only their
own buffer trees, which now drove 18 to 34 new loads across the group. The
rest were weak spare gates driving wires across the group, and registers
whose nets gained a long branch. The stage got a buffer step on spares
alone: nets with more than six new loads get one buffer for each share of
twelve, and after the global route every net that misses 0.65 ns of slew
gets the free spare buffer nearest its driver. A first version chose the
buffer nearest the loads and took 64 buffers, most of them from far
islands, and still missed. Mapping gates from the registers backwards, so
that a chain of gates stays short, and taking the ECO group's spares before
an island's (run trial-eco-2) left 18 pins over::

    fail slew/func/ss_100C_1v60: 18 pins over; worst spare_eco_5/A 1.117 ns (at most 0.75), spare_eco_174/Y 1.117 ns (at most 0.75)

Those were the outputs of drive 1 AND-OR-INVERT gates. The ECO group now
has drive 2 of every logic kind. Synthesis maps the patch onto those kinds
as 102 gates, 46 of them ``a22o_2``, so that kind was raised to 69 and the
buffers to 30 ``buf_4`` and 11 ``buf_8``, 264 cells in all.

4. Antennas and masks
=====================

On the drive 2 group the detailed route ended with one antenna fault,
which the router cured with a diode and fill, and the stage stopped on
the change of the base layers::

    eco: base layer change: added ANTENNA_34 sky130_fd_sc_hd__diode_2
    eco: base layer change: removed FILLER_347_7271 sky130_fd_sc_hd__fill_8

Bridges on the global routes before the detailed route cure such a fault
with metal alone. With a ratio margin of 30% they moved 242 nets all over
the die (278 bridges, run trial-eco-3), which changed met4 on nets far from
the patch, so the bridges are now inserted for real faults only (run
trial-eco-4). Its detailed route found one fault and cured it without a
cell, and the final antenna check found none. Sign-off's electrical, slack,
structure, routing, frozen and antenna checks passed on trial-eco-4, with
setup +0.486 ns and hold +0.116 ns, and the ECO's equivalence proof, scan
shift of all nine chains and clock report (skew 0.366 ns, insertion
5.101 ns) passed.

A frozen check that listed every routing layer showed which masks the ECO
changes::

    fail layer/li1: 378 changes
    fail layer/mcon: 378 changes
    fail layer/met1: 426 changes
    fail layer/via: 401 changes
    fail layer/met2: 405 changes
    fail layer/via2: 235 changes
    fail layer/met3: 238 changes
    fail layer/via3: 102 changes
    fail layer/met4: 102 changes

via4 and met5 are unchanged, and so is every base layer. The li1 and mcon
changes are the pin vias of the moved pins.

5. Held-net route
=================

The held-net route was tried to keep met4 and via3. In a scratch copy of
the ECO stage every net that the ECO does not change (45,068 nets, the
clock trunks among them) was held with the do-not-touch mark, which the
router does not reroute, in place of special wiring, and the changed nets
were routed. With the changed nets' detailed route held to met1 to met3
(run trial-held-1) it stalled at 165 violations, with opens where their
global routes used met4. With their global route held to met1 to met3 as
well (run trial-held-2) it went on between 33 and 226 violations for 130
iterations, mostly met2 shorts at the pins of the patched gates, where
the held wires of neighbours could not move, and was stopped. The ECO keeps
the ordinary incremental route, and met4 and via3 change.

6. Not checked here
===================

These trials ran sign-off's checks with ``--only``. Whole sign-off runs of
both revisions are recorded with the release run.
