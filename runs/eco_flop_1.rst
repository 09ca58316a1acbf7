.. ==========================================================================
.. eco_flop_1.rst : the register port's new flop on a spare
.. ==========================================================================

=====================================================================================
Runs eco-fix-1, eco-eco-1, eco-fix-2 and eco-eco-2: the register port fix, metal only
=====================================================================================

The register port fix adds one register, ``u_register_port.req_level_last``
(``clk_reg``, reset by the port's reset). Both revisions of release 2.2 were
made by the metal-only ECO stage on a copy of release 2.1's routed base
(``build/sabha_bf/6_final.odb`` of commit f9849f4), run by hand with the
patch lists below. No cell was added, removed, moved or resized in either,
and both ECO netlists were proved equal to their patched RTL. The stage's
own extraction leaves slew misses on two nets of each revision at the
register port (section 6), so neither revision is ready for sign-off, which
was not run. The second attempt (runs eco-fix-2 and eco-eco-2, section 8)
rewires the base's gates instead of copying the port's cones onto spares.
It clears the fixed base, and it leaves one net of the ECO revision over the
limit.

==========  =======================================================================
Run         Patches (``ECO_PATCHES``)
==========  =======================================================================
eco-fix-1   ``eco/register_port.patch eco/revision_base.patch`` (``ECO_BUILD=build/sabha_bf_fix``)
eco-eco-1   ``eco/focus_sequencer.patch eco/register_port.patch eco/revision_eco.patch``
==========  =======================================================================

1. The new register on a spare flop
===================================

The patch script stopped on any register that the patched netlist adds. It
now takes a map from new register to spare flop (``ECO_SPARE_FLOPS``, here
``u_register_port.req_level_last=spare_registers_10``) and checks the kind
from the Liberty flop groups: the spare must load D like the register with
its scan path off, and have the same clear and preset. The spare-kind
synthesis holds the register as a ``dfrtp_1``; a scan flop would be taken
only with its scan enable constant low. The register's D and reset pins are
connected like any changed register, its Q feeds the new logic, and the
spare's scan pins stay in a chain.

The route was reported before either revision was patched
(``make spare-route``)::

    register                                  kind     spare               spare kind clock    reset
    u_register_port.req_level_last$_DFF_PP0_  dfrtp_1  spare_registers_10  sdfrtp_1   clk_reg  RESET_B on _36319_

    spare                  kind       place um               gap um  clock leaf
    spare_registers_10     sdfrtp_1   (3111.0, 941.1)         104.7  clkslot_18_leaf_25_net
    spare_eco_12           sdfrtp_1   (3097.2, 797.0)         250.7  clkslot_18_leaf_22_net
    spare_sequencer_10     sdfrtp_1   (3025.4, 701.8)         377.2  clkslot_18_leaf_10_net

    spare_registers_10     clk_reg   clknet_leaf_3_clk_reg           104.7

The stage moved the spare's clock pin from ``clkslot_18_leaf_25_net`` to
``clknet_leaf_3_clk_reg``, the ``clk_reg`` leaf nearest the spare, found by
walking the tree from its port. No clock buffer changed.

2. Scan
=======

The spare stood in ``clk_core`` chain 6. The chain was bridged around it,
and the spare joined the ``clk_reg`` chain where it adds the least length,
never between a synchronizer's stages. The stage then traces every chain in
the database and checks the stitching's rules: each scan flop on one chain
from its scan input to its own scan output, one clock a chain, a
synchronizer's first stage followed by its second, and scan enable from
``scan_en``.

The table lists the chains that changed, the same in both revisions.

=====  ========  ========  ===========  ==================================================
Chain  Clock     Before    After        Change
=====  ========  ========  ===========  ==================================================
6      clk_core  727       726          ``cfg_zone_curv[276]`` takes the spare's scan input
8      clk_reg   87        88           spare between ``reg_rdata[11]`` and ``core_wdata[11]``, 206.7 um longer
=====  ========  ========  ===========  ==================================================

The scan shift simulation reads its chains from the netlist, not from the
DEF, so nothing else had to be written for the ECO. It shifted 790 bits
through all nine chains of both ECO netlists with no mismatch.

3. Patch and stage
==================

The fix widens the load enable of the 49 held fields of the port, so the
first patch copied one ``a22o`` for each of them and ran out of the kind.
Where a changed register's input is still the old gate's function of other
inputs, and the gate drives nothing else, the gate now stays and only its
differing inputs move, with the pins that the function lets swap matched
first. The table compares the patch's prediction with what the stage did.

=======================================  =========  =========
Figure                                   eco-fix-1  eco-eco-1
=======================================  =========  =========
registers with a new next state          51         75
register inputs that keep their gate     49         49
gates copied onto spares                 16         143
nets taken from the database             3          21
spare flops for new registers            1          1
spare buffers for slew and load          13         42
of them dead gates taken back            4          5
spares taken, against 300                26         181
gates left dead, predicted and seen      10, 10     121, 121
tie outputs moved, predicted and seen    1, 1       2, 2
nets rerouted                            72         521
router and antenna violations            0 and 0    0 and 0
=======================================  =========  =========

``tests/eco_cells.py`` passed on both logs and failed on a log whose flop
line named ``spare_eco_12``::

    flop: spare_eco_12 for u_register_port.req_level_last$_DFF_PP0_ not predicted
    ECO CELLS FAIL 2 problems: ...

The random-pattern check (``eco_patch.py --check``) passed for both:
``CHECK PASS 5883 registers take the patched netlist's next state in 4096
random patterns``. The equivalence proof of each ECO netlist against its
patched RTL gave EQUIVALENT (``make eco-equiv``). On the fixed base it took
850 s of its 900 s budget while the spare kept its own name, and about 15 s
once the proof read a copy that names the spare after the register.

4. Timing
=========

The stage times the flow's constraints (the 10 ns functional mode) on its
own extraction. The table gives the worst slack by group.

======================  ==================  ==================  ==================
Group                   Base                eco-fix-1           eco-eco-1
======================  ==================  ==================  ==================
setup, slow (worst)     +0.423 ns           +0.422 ns           +0.422 ns
clk_reg setup, slow                         +15.564 ns          +14.398 ns
hold, fast (worst)      0.143 ns            0.135 ns            0.135 ns
clk_reg hold, fast                          0.135 ns            0.135 ns
clk_core hold, fast                         0.143 ns            0.146 ns
======================  ==================  ==================  ==================

The moved flop is on no port path, but ``reg_ack`` is an output register,
so its clock arrival is held to sign-off's rule for port registers against
the mean of the 83 ``clk_reg`` registers on port paths, with the smaller
bound (300 ps rather than 2% of 40 ns). The stage printed, for eco-fix-1::

    eco: timing: flop spare_registers_10 clock pin slew 0.181 ns at slow, limit 0.75 ns, met
    eco: timing: flop spare_registers_10 clock arrival 0.795 ns at slow, +0.040 ns from the mean of 83 clk_reg port registers (0.742 to 0.794 ns), bound 0.300 ns, met
    eco: timing: flop spare_registers_10 clock arrival 0.273 ns at fast, +0.015 ns from the mean of 83 clk_reg port registers (0.254 to 0.273 ns), bound 0.300 ns, met

The scan inputs whose paths moved meet setup and hold at both corners (hold
at fast in eco-fix-1: ``cfg_zone_curv[276]/SCD`` 0.370 ns, the spare
0.423 ns, ``core_wdata[11]/SCD`` 0.294 ns).

The clock report (``make clock-report``) passed on both databases. Without
derates, on the stage's slow extraction:

==========================  ================  ================  ================
Figure                      Base              eco-fix-1         eco-eco-1
==========================  ================  ================  ================
clk_core skew, insertion    0.255, 3.627 ns   0.255, 3.628 ns   0.255, 3.628 ns
clk_reg registers           87                88                88
clk_reg skew, insertion     0.011, 0.716 ns   0.050, 0.757 ns   0.052, 0.759 ns
==========================  ================  ================  ================

5. Checks that fail on a bad input
==================================

The table lists the bad inputs that each new check was seen to fail on.

===============================  ===========================================  ===============================================
Check                            Bad input                                    Result
===============================  ===========================================  ===============================================
``eco_patch.py``                 ``--spare-flop ...=spare_registers_9``       stops: ``dfrtp_1 has clear !RESET_B,
                                 (an ``sdfxtp_1``)                            sdfxtp_1 has none``
``make spare-route``             ``SPARE_ROUTE_FAULT=no_reset``               ``SPARE ROUTE FAIL 2 faults: spare_registers_9
                                                                              has reset none ...``
scan rules of the stage          ``ECO_SCAN_AFTER`` naming                    ``scan fault: synchronizer stage ... is not
                                 ``u_ack_sync.stage1``                        followed by its second stage in chain 8``
``tests/eco_cells.py``           flop line naming another spare               ``ECO CELLS FAIL``
===============================  ===========================================  ===============================================

6. Slew at the register port
============================

The port's flops sit at x 3040 to 3245 um and y 1040 to 1090 um. The ECO
group's spares stand 150 to 250 um south of them, and the register file's
island, 50 to 150 um away, holds three ``buf_4``. The new gates land in the
ECO group, so the port's weak drivers (``sdfrtp_1`` outputs, an ``and2_0``
and an ``inv_1``) gained long branches. The first run of each revision
missed the SDC's 0.75 ns at slow on 30 and 31 pins, worst ``_69139_/X`` at
1.67 ns.

Three changes to the stage's buffering followed. The rounds on the global
routes take the worst net first, and the fanout step leaves the nets that a
taken spare drives to those rounds, so that the island's buffers serve the
weak drivers. Buffers and inverters of drive 4 or more that the patch left
dead (``_39521_`` clkbuf_16, ``rebuffer36898`` and ``rebuffer36899``
buf_4, ``_39520_`` inv_8) are taken back, since they stand where the old
enable tree needed drive, and two inverters serve as a buffer where no
buffer is in reach. A spare flop's inputs take the equal net driven nearest
the spare. A wider reach of 300 um for buffers was tried once and dropped:
the far buffers stood near the loads, lengthened one net to 1.06 ns and
left 23 pins over.

==========================  ===============  ===============
Pins over 0.75 ns at slow   eco-fix-1        eco-eco-1
==========================  ===============  ===============
first run                   30 (1.67 ns)     31 (1.25 ns)
final run                   13 (0.94 ns)     8 (0.88 ns)
==========================  ===============  ===============

What remains is two nets of each revision. In eco-fix-1, ``req_level``
(0.94 ns, new loads ``spare_eco_176/B1`` and the spare's D) and the reset
net ``_36319_`` (0.81 ns, the spare's reset 105 um away). In eco-eco-1,
``_39558_/Y`` (0.88 ns into ``spare_eco_15/A2``) and ``_36319_``
(0.79 ns). No free spare buffer or inverter stands within 150 um of their
drivers.

7. Not run
==========

Sign-off was run on neither revision, so its electrical, slack, frozen and
DRC figures are not known. The clock pin's slew was measured at slow and
fast (0.19 and 0.08 ns), not at typical, where sign-off holds clock pins to
150 ps. The limits file sets no ``max_slew_ns``, so the SDC's 0.75 ns is
the limit used. The bench, the port trace and the ECO trace were not run on
the ECO netlists.

8. Attempt 2: rewiring before new gates
=======================================

Runs eco-fix-2 and eco-eco-2 were made by hand with ``make fix`` and
``make eco`` on a copy of release 2.1's base, with the register port patch
of commit a28927b. The first attempt copied the port's changed cones onto
the ECO group's spares, 150 to 250 um south of the port, and so hung long
branches on the port's weak drivers. The patch script now tries two
rewirings before it copies a cone.

* A gate input in the changed registers' fan-in cones (six gates deep) is
  moved onto a tie net where that gives the patched next state. Each move
  must mend register inputs and leave every other register, port and macro
  input unchanged over the 4,096 random patterns, and every mended input is
  proved equal to the patched netlist over all assignments of its cones'
  leaves. The stage takes the spare tie cell nearest the pin.
* A register input whose gate stays, but whose patched gate has another
  function, moves one input of the kept gate to a new spare gate. The value
  wanted on that input is found over every assignment of the cones' leaves,
  wherever the gate's output depends on it, and the spare kinds are
  searched for one gate over the leaves that gives it.

For the fix the search found the two changes that the register map's
logic suggests. ``_39516_/A`` (ack_sync into the idle term) moved to a tie
low, which gives all 49 held fields and ``req_level`` their patched next
state at once, and the acknowledge's ``maj3_1`` ``_70334_`` stays with its
B input on a ``mux2_1`` (S and A1 on ``req_level_last``, A0 on
``req_level``), which is the OR of the two. The log reads::

    eco_patch: tie _39516_/A from u_register_port.u_ack_sync.stage2 to low, 50 register inputs take their patched next state
    eco_patch: _70334_/B of u_register_port.reg_ack$_DFFE_PP0P_/D moves to a new sky130_fd_sc_hd__mux2_1 on A0=eco_net_0 A1=spare_registers_10/Q S=spare_registers_10/Q

8.1 Drive of the island's inputs
--------------------------------

The spare flop and the new ``mux2_1`` stand in the register island, about
200 um from the port, and read ``req_level`` there. ``req_level`` is an
``sdfrtp_1`` output with seven loads, and a first run with the branch
reached 0.76 ns at slow. The patch now estimates each island input's slew
from the Liberty tables, with the wire at 0.18 fF/um (36.8 fF over the
205 um branch of the reset net in run eco-fix-1) and 0.1 ns kept for the
detailed wires. Where the estimate misses, the input takes the complement
of a net with a stronger drive through a spare inverter beside it. For
``req_level`` that is ``_03402_``, the ``inv_1`` output with two loads,
through ``spare_registers_22`` (``inv_2``). Gates that serve one kept gate
or one spare flop take the nearest spare of their kind, in the group or an
island, so both stand next to the flop.

The reset net ``_36319_`` has no such net. Its driver, the scan reset mux
``_70333_`` (``mux2_1``), is the only source of the port's reset, and the
patch estimates 0.76 ns for it. The stage now gives a net that no spare
buffer or inverter pair can drive a rule of double spacing, which cuts its
coupling. The ideas tried on this net are listed below with their results.

=========================================  ==================================================
Change on ``_36319_``                      Result (slow, stage's extraction)
=========================================  ==================================================
none (first run of the rewired patch)      41.2 fF of wire, 0.80 ns
rule of double spacing                     37.0 fF, 0.739 ns in eco-fix-2; 39.6 fF, 0.775 ns
                                           in eco-eco-2
same rule before the first global route    39.0 fF, 0.77 ns in a trial of the ECO revision,
                                           not kept
rule of triple spacing                     0.79 ns; the detours also took ``req_level`` to
                                           0.85 ns, so it was dropped
repeat of ``_70333_`` in the island        not built: A1 and S could take strong copies
                                           (``clkbuf_4``, ``buf_12``), but A0 is rst_reg_n,
                                           whose only driver ``input32742`` (``clkbuf_1``) the
                                           Liberty table puts near 0.9 ns with the branch
dead base gates near the port              none: the rewired patch leaves no gate dead
=========================================  ==================================================

8.2 Results
-----------

The table compares the pins over the SDC's 0.75 ns at slow. The second row
of each revision is main's stage (commit 46368eb) rerun here with the
present register port patch, and the slews of attempt 2 were read from the
stage's database and extraction.

===================================  =================  =====================================
Run                                  Pins over 0.75 ns  Worst nets
===================================  =================  =====================================
eco-fix-1 (section 6)                13                 ``req_level`` 0.94, ``_36319_`` 0.81
main's stage rerun, fixed base       6                  ``_36319_`` 0.80
eco-fix-2                            0                  ``_36319_`` 0.739, ``req_level`` 0.267
eco-eco-1 (section 6)                8                  ``_39558_/Y`` 0.88, ``_36319_`` 0.79
main's stage rerun, ECO revision     10                 ``_36319_`` 0.81, ``reg_req`` 0.77
eco-eco-2                            6                  ``_36319_`` 0.775, ``req_level`` 0.267
===================================  =================  =====================================

In the base, ``req_level`` is at 0.307 ns and ``_36319_`` at 0.264 ns. The
next table gives the patch and stage figures of attempt 2.

=======================================  =========  =========
Figure                                   eco-fix-2  eco-eco-2
=======================================  =========  =========
registers with a new next state          51         75
gate inputs moved onto tie nets          1          1
register inputs mended by them           50         50
kept gates with a new input gate         1          1
gates onto spares                        2          126
spare buffers for slew and load          1          25
spares taken, against 300                4          152
gates left dead, predicted and seen      0, 0       112, 112
nets rerouted                            18         470
router and antenna violations            0 and 0    0 and 0
setup, slow (worst)                      +0.422 ns  +0.422 ns
hold, fast (worst)                       0.135 ns   0.133 ns
clk_reg skew (clock report)              0.049 ns   0.053 ns
=======================================  =========  =========

The one spare buffer of eco-fix-2 (``spare_registers_27``) drives the scan
input that the spare flop took from ``reg_rdata[11]``. The moved flop's
clock arrival is +0.039 ns (slow) and +0.014 ns (fast) from the mean of the
83 ``clk_reg`` port registers in eco-fix-2, and +0.043 and +0.016 ns in
eco-eco-2, against 0.300 ns. Both revisions passed the same checks as
before: ``CHECK PASS 5883 registers``, EQUIVALENT (``make fix-equiv`` and
``make eco-equiv``, 24 s and 26 s), ``SCAN SHIFT PASS 9 chains, 790 bits
each``, ``CLOCK REPORT PASS``, ``SPARE ROUTE PASS`` and ``ECO CELLS PASS``
(run without the sign-off report, which does not exist). The random-pattern
check failed on a copy of the eco-fix-2 netlist with ``_39516_/A`` on a
tie high: ``CHECK FAIL 50 of 5883 registers``.

8.3 Open
--------

The ECO revision still misses the limit by 25 ps on ``_36319_`` (six
pins: the five ``RESET_B`` of the port's flops and the spare, and
``_70333_/X``), and the fixed base meets it by 11 ps on the same net. The
margin rests on the router's path for one net, so sign-off's own
extraction can differ either way. A cure needs drive within reach of the
port, which no spare has, so it is listed as a miss with this figure.
Sign-off was not run on either revision, and the bench, port trace and ECO
trace were not run on the ECO netlists.
