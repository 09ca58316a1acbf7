.. ==========================================================================
.. speed_1.rst : where 10 ns fails, and what the layout alone gains
.. ==========================================================================

============================================================
Run speed-1: release 1.3 at 10 ns
============================================================

1. Release 1.3 in func100
=========================

The routed base of release 1.3 (run full-9) was timed in the ``func100``
mode on sign-off's parasitics of that run, at every corner, before any
change. ``make path-classes`` sorts every endpoint into one path class by
its worst path, and the script checks that the classes add up to the
timer's own WNS and TNS. In ``func`` it gives release 1.3's sign-off figures
exactly (+0.526 ns setup at ss, +0.116 ns hold at ff).

Only setup at ss fails: 758 of 13,437 endpoints, WNS -1.974 ns, TNS
-816.9 ns. At tt and ff the worst setup slack is +1.784 and +2.739 ns, and
no hold check fails at any corner. The ECO revision fails 759 endpoints,
WNS -2.014 ns, in its u adder. The table gives each class at ss, with the
worst path's full-adder cells in series and what limits it.

=======================  =======  =========  ==========  ====================================================
Class                    Failing  Setup ss   Hold ff     What limits the worst path
=======================  =======  =========  ==========  ====================================================
Lanes' product stage     237      -1.968 ns  +0.287 ns   4 fa tree levels, then a ripple final adder of 17
                                                         carry cells; operand fan-out of 11
Lanes' rotation sums     41       -1.855 ns  +0.303 ns   ripple, 8 fa on the carry
Lanes' accumulators      49       -1.855 ns  +0.267 ns   ripple, 9 of 10 fa on the carry
Phase recurrence         40       -1.692 ns  +0.232 ns   ripple, 6 fa_2 at 0.77 ns and 8 carry cells, then
                                                         the reload multiplexer
Sine table               1        -0.001 ns  +0.300 ns   table decode, fan-out 12 on the phase bits
FFT twiddle product      83       -1.974 ns  +0.295 ns   5 fa tree levels and a ripple final adder
FFT twiddle sums         11       -1.556 ns  +0.355 ns   ripple, 7 fa on the carry
FFT butterfly stages     86       -1.879 ns  +0.144 ns   ripple, 8 of 11 fa on the carry
FIR product              95       -1.919 ns  +0.302 ns   5 fa tree levels and a ripple final adder
FIR branch sums          14       -1.249 ns  +0.475 ns   ripple, 7 fa on the carry
Sequencer multiplier     10       -1.715 ns  +0.286 ns   6 fa tree levels, fan-out 15 on multiplier_g
Sequencer u adder        17       -1.707 ns  +0.213 ns   ripple, 5 fa and 10 carry cells
Sequencer product        29       -1.904 ns  +0.206 ns   ripple, 10 fa on the carry
readers
Sequencer count to zone  4        -0.939 ns  +0.307 ns   increment and a 16-bit compare chain
Recombiner sums          18       -1.807 ns  +0.271 ns   ripple, 8 fa_2 on the carry after the read select
``beam_tready``          23       -0.447 ns  +0.253 ns   fan-out of 20 on the enable, 3.29 ns pin to D
ECO provision            0        +0.344 ns  +0.197 ns   zone select with fan-out 45 and 742 um of wire
Crossings, 10 ns bound   0        +0.413 ns              register file read decode
Reset pins, 10 ns bound  0        +9.680 ns
Reload decision          0        +7.015 ns  +0.143 ns   one register hop of 20 um to each lane
Broadcast snapshot word  0        +6.830 ns  +0.228 ns   1,020 um with 3 buffers
SRAM read, half cycle    0        +3.412 ns              read data 264 um to the capture register
Port paths, others       0        +2.080 ns  +0.244 ns   stave input
=======================  =======  =========  ==========  ====================================================

The datapath classes all fail by ripple carries of full-adder cells, which
synthesis chose for 12.5 ns: each ``fa`` cell takes 0.4 to 1.1 ns at ss,
and wire is short on every such path. Sign-off's longest max delay of 62.5
ns (``max_delays_ns``) is no single path's bound: sign-off sums the
distinct ``set_max_delay`` values over the modes, 12.5 ns for the crossings
and reset pins and 50 ns for the capture mode's test controls. With the
10 ns bound of ``func100`` the figure becomes 72.5 ns.

2. The layout alone at 10 ns
============================

Run l1 built release 1.3's RTL for 10 ns: synthesis read the ``func100``
constraints and the flow's constraints took the 10 ns period and bound.
Synthesis built wide carry networks where the 12.5 ns netlist had ripple
chains, and met 10 ns by its own estimate with 0.07 ns to spare (39,632
cells, 13,600 um2 more logic than at 12.5 ns). The layout routed with no
violation, and sign-off's slack and electrical checks (``--only``) passed in
every mode.

==========================================  ===================  ===================
Figure                                      Release 1.3          Run l1, 10 ns
==========================================  ===================  ===================
``func100`` setup, ss                       -1.974 ns            +0.350 ns
``func100`` hold, ff                        +0.116 ns            +0.122 ns
``func`` setup, ss                          +0.526 ns            +2.850 ns
Worst path                                  FFT twiddle product  ``beam_tready``
Global route, tracks over reduced capacity                       78 on 75 edges
Placed utilization                          46.31%               46.54%
ECO provision slack (flow parasitics)       2.57 ns at 12.5 ns   0.667 ns
==========================================  ===================  ===================

Every datapath class met 10 ns with 0.35 to 0.86 ns, so the layout alone
closes the grade. Three items remained for the RTL: ``beam_tready`` set the
worst path and the clock bound (section 5), the ECO provision's held
registers had 0.67 ns against the 1 ns that the provision keeps, and the
placed utilization was above the specification's band.

3. RTL changes
==============

Parallel-prefix adders
----------------------

The job asked first for parallel-prefix final adders in the product stages
and wherever a ripple carry sat on a failing path. Each was written as a
Kogge-Stone adder (``prefix_adder``) and synthesized at 10 ns against the
netlist of run l1. Products were written as partial-product rows and a
carry-save tree into the prefix adder. Synthesis does not read hand-written
adders back, and its own carry networks at 10 ns were faster than the
written ones everywhere but in the accumulators. The figures are
synthesis's layout estimate of the class alone and the class's worst slack
before repair in the whole design.

=========================  ====================  ================  =================  ====
Change                     Cells, area um2       Class alone       Worst slack        Kept
=========================  ====================  ================  =================  ====
None (run l1)              39,632, 2,642,574     
Lanes' products            48,670, 2,687,915     6.97 -> 7.85 ns   -1.787 -> -1.858   no
Lanes' rotation sums       39,917, 2,644,482     3.75 -> 3.81 ns   -1.225 -> -1.292   no
Lanes' accumulators        39,410, 2,643,210     3.73 -> 3.49 ns   -1.731 -> -1.410   yes
Phase recurrence           39,607, 2,643,257     3.70 -> 3.47 ns   -0.498 -> -1.302   no
FIR products               43,341, 2,662,461     6.43 -> 7.80 ns   -1.539 -> -2.482   no
FIR branch sums            39,830, 2,642,734     4.55 -> 4.97 ns   -0.350 -> -0.893   no
FFT twiddle products       42,409, 2,655,984     7.63 -> 7.80 ns   -1.859 -> -2.349   no
FFT twiddle sums           39,617, 2,642,619     3.88 -> 3.91 ns   -1.094 -> -0.980   no
FFT butterfly stages       39,791, 2,642,439     4.85 -> 4.45 ns   -1.090 -> -2.774   no
=========================  ====================  ================  =================  ====

The phase recurrence stays one adder and one 2:1 multiplexer between
registers, with synthesis's own adder, which was 1.2 to 1.5 ns faster in
the whole design over four seeds than the written one. The accumulators keep
the prefix adder (0.3 ns better over four seeds). ``rotation_lane`` was
proved equivalent to its release 1.3 RTL with its 466 registers paired, and
a copy with a wrong carry-in failed the proof.

``beam_tready``
---------------

In release 1.3 the pin fed ``output_free``, which enabled the output and
hold registers through three to five gates. The recombiner now forms both
next values of each of the 84 registers that depend on the pin from
registers, and the pin selects between them in one AND-OR gate. The two
values are kept nets, since synthesis otherwise folds the select back into a
shared enable. The recombiner was proved equivalent to its release 1.3 RTL
(the reference holds x values, so the proof runs from reset with free
registers).

===========================================  ===================  ===================
``beam_tready``, pin to register             Release 1.3          Run l11
===========================================  ===================  ===================
Gates between pin and register               3 to 5               1
Pin to D at ss                               3.65 ns (80 MHz)     2.10 ns, 0.42 ns of
                                                                  it hold delay
Setup slack in ``func100``, ss               -0.447 ns            +0.662 ns
===========================================  ===================  ===================

ECO provision's held registers
------------------------------

Count and zone change only in the preparation step, which never lasts two
cycles, so the next count, the zone above (binary and one-hot), the
preparation step and the engine start are registered one cycle ahead. Each
such register is checked against its direct form by an assertion in the
RTL. The sequencer gains 38 flops, so its registers do not map one to one
and the proof against release 1.3 ended undecided after its 900 s budget
(1,183 compare points open). The port trace of all 11 runs is unchanged, and
random traffic with three seeds at 12.5 and 10 ns gave identical traces for
release 1.3 and 2.0 in all 66 pairs of runs. The ECO patch applies unchanged.

==========================================  ===================  ===================
Provision (flow parasitics, ``func100``)    Run l1               Run l11
==========================================  ===================  ===================
Worst setup into held registers             0.667 ns             2.520 ns,
                                            (``crossing_seen``)  ``crossing_seen``
Window density                              57.3%                58.7%
==========================================  ===================  ===================

4. Layout
=========

Data-flow placement
-------------------

Release 1.3's picture shows the lanes and sequencer packed west of the lane
region's middle. Run dataflow-1 gave each lane's registers and their fan-in
logic an equal column of the macro-free region, lane 0 to the west, and the
sequencer the middle. After the clock tree the worst setup slack was
-2.944 ns against +0.286 ns without the regions, and global routing failed
with 1,121 nets across the beam SRAM column (up to 12 times what detailed
routing can fill), because the recombiner and beam buffer logic was pushed
east of the beam SRAMs. The regions were taken out. The lanes' wires show
why the packing stays: the broadcast word and the reload decision keep 5.3
and 6.8 ns of slack in ``func100`` (``make lane-wires``, worst lane).

======================  ================================  ================================
Lane wires, ss          Release 1.3                       Run l11
======================  ================================  ================================
Snapshot word           1,382 to 1,452 um, 3 buffers,     1,125 to 1,507 um, 1 to 3
                        1.13 ns, slew 0.33 ns, +6.830     buffers, 2.59 ns, slew 0.27 ns,
                                                          +5.348
Reload decision         195 um, no buffer, +7.764         873 um, 1 buffer, 0.88 ns,
                                                          slew 0.34 ns, +6.819
Lane start values       +6.376 (start_load)               +5.068 (start_load)
======================  ================================  ================================

Flow constraints
----------------

With ``scan_mode`` free, the flow timed it as a 100 MHz input through the
reset bypass to every reset pin, which no sign-off mode has (every mode holds
it by case analysis); in run l6 that path set the clock tree stage's worst
slack at -2.47 ns. Held at 0 (runs l8, l9), its net went unbuffered and
reached 1.21 ns of slew at the clock gates' test enables, which failed
sign-off's slew check. It is free again, and its paths are bounded by one
shift period (run l10 on).

Utilization
-----------

The band is 45.5% to 46.5% on the placed design. The 10 ns netlist carries
about 13,600 um2 more logic than the 12.5 ns one, and the RTL changes about
3,700 um2 more. Three attempts did not bring it into the band.

==========================================  ====================  ===============
Run                                         Synthesis area um2    Placed
==========================================  ====================  ===============
l5, 10 ns, release 2.0 RTL                  2,646,256             46.60%
l7, synthesis at the highest effort         2,638,326             46.60%
area-goal-1, synthesis for area             2,645,212             46.58%
area-recover-1, area recovery at placement  unchanged             46.60%
l11, final spare plan                       2,645,521             46.58%
==========================================  ====================  ===============

At the highest effort synthesis saved 7,900 um2, but placement repair added
1,105 more buffers for slew and load, and the timing after the tree was
0.4 ns worse. The placer's area recovery takes nothing back while any path
misses at placement. The miss stands in ``signoff/pending``; the final
figure is in the README.

Clock tree
----------

The 100 MHz bounds follow from the ``beam_tready`` path as in the
specification's section 8.1: 10 - 5.5 - 0.35 ns, less 2.10 ns pin to D and
0.66 ns setup, leaves 1.39 ns, of which the tree gets half, so S + 0.1 L
must stay under 0.70 ns (skew 0.35 ns, insertion 3.5 ns). The tree of run
l11 has 0.385 and 5.227 ns. Its latency is set by the 2.8 mm from the
north-centre clock pin to the strip's ends.

=========================================  ============================
Attempt                                    ``clk_core`` latency at CTS
=========================================  ============================
Run l5 as built                            5.20 to 5.27 ns
cts-1, clkbuf_8 and 16 only, 400 um apart  6.29 ns
cts-2, clock gate copies                   4.57 to 4.68 ns
l8, clock gate copies on its placement     5.48 to 5.58 ns
=========================================  ============================

The copies gained on one placement and not on the next, so they were taken
back. The miss stands in ``signoff/pending``. Sign-off's own check of the
path, the port budget with the tree as built, passes with 0.66 ns.

5. ECO revision
===============

Synthesized at 10 ns onto the ECO group's kinds, the patch took four
``and2_4`` (run l1, three in the group), and on the release 2.0 sequencer,
whose zone select is one-hot, 136 gates, 59 of them ``nand2_2``. The ECO
group is now sized at 1.5 times that mapping, which shrinks its logic from
2,201 to 1,861 um2. The metal-only ECO took 162 spares, 26 of them buffers,
left 101 gates dead, added and moved no cell, and rerouted 453 nets (run
l11).

6. Power at the grade
=====================

Sign-off's power mode stays ``func`` at 80 MHz. ``make power-modes`` now
runs the workload, idle and core reset states at 10 ns with the ``func100``
constraints (run power-5, on the routed base of run l11, whose layout run
full-10 rebuilt unchanged). A sign-off run of the power and IR checks alone,
with its own output folder and the power mode set to ``func100`` with the
workload at 10 ns, gave the grade's IR drop (run ir100-1).

======================================  =====================  =====================
Figure, ss                              80 MHz                 100 MHz
======================================  =====================  =====================
Workload, ``make power-modes``          76.9 mW (release 1.3)  84.99 mW (target 94)
Workload, sign-off's power check        77.80 mW (rec-10)      84.96 mW (ir100-1)
Idle, clocks running                    57.0 mW (release 1.3)  58.94 mW
Core reset held, clocks running         98.9 mW (release 1.3)  111.55 mW
Scan shift, 20 MHz                      70.7 mW (release 1.3)  71.44 mW
Static IR drop, worst rail              0.38% (release 1.3)    0.41% (6.6 mV, VSS)
======================================  =====================  =====================

The workload at 80 MHz rose by 0.9 mW over release 1.3, because synthesis
for 10 ns sized the logic up. In core reset the standard cells draw 1.25
times their workload power at 10 ns, which scales the 10 ns drop to about
8.3 mV, an estimate; no state but the workload has been through sign-off's
IR check. Leakage at ss is 426 uW in the idle state.

7. Release runs
===============

Run full-10, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout
of 10c3d10, gave SIGNOFF PASS for the base in all four modes, and failed in
two places::

    RESET XCHECK FAIL simulator exit 1, log in build/checks/reset_xcheck/sim.log
    fail slew/func100/ss_100C_1v60: 6 pins over; worst spare_eco_195/B 0.7768 ns (at most 0.75)

The four-state reset check powers up with every register unknown before
the first reset, and the assertions on the sequencer's registered copies
fired there. They now hold from the first reset on, and the netlist is
unchanged. In the ECO revision, ``beam_u[17]`` gained a spare gate's load
and reached 0.78 ns of slew after detailed routing, where its global route
had shown under 0.65 ns. The ECO stage's margin for spare buffers on global
routes went from 0.1 to 0.2 ns, with a third round: it now takes 175
spares, 39 of them buffers, and adds, moves and removes no cell. The own
checks after the reset check did not run in full-10.

Run full-11 ran the same command on a clean checkout of b3061fd, in 72
minutes::

    SIGNOFF PASS sabha_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sabha_bf-eco: 31 passed; not applicable: rebuilt, levels, faults

The base's own checks stopped at the spare report, which followed only
buffers along the scan paths, and repair at 10 ns had put inverter pairs on
the scan inputs::

    fault: chain 0: after 0 flops the scan path reaches 0 scan inputs

The report now follows inverter pairs, and a scan input behind an odd
number of inverters counts as a fault. In the same clone, moved to commit
01f9e00, whose build inputs are those of b3061fd, the spare report and
every check after it in ``make checks`` passed (run checks-11). The clock
report and the floorplan check end OPEN on the two rows of
``signoff/pending``. Every ECO check passed. ``make handoff handoff-check``
then built and checked both revisions' views, 18 timing models among them,
on the layouts of ``full-11`` (run handoff-7; the DEF of each revision in
that build equals the one of ``full-11``).

=============================  ===============  ===============  ===============  ===============
Mode and corner                Base setup       Base hold        ECO setup        ECO hold
=============================  ===============  ===============  ===============  ===============
func, ss_100C_1v60             +2.942 ns        +0.405 ns        +2.942 ns        +0.405 ns
func, ff_n40C_1v95             +5.202 ns        +0.128 ns        +5.202 ns        +0.128 ns
func100, ss_100C_1v60          +0.442 ns        +0.405 ns        +0.442 ns        +0.405 ns
func100, tt_025C_1v80          +2.334 ns        +0.218 ns        +2.334 ns        +0.218 ns
func100, ff_n40C_1v95          +3.023 ns        +0.128 ns        +3.023 ns        +0.128 ns
shift and capture, ss          +3.580 ns        +0.405 ns        +3.557 ns        +0.405 ns
shift and capture, ff          +9.597 ns        +0.128 ns        +9.597 ns        +0.128 ns
=============================  ===============  ===============  ===============  ===============

Power is 77.8 mW at 80 MHz and the static drop 0.38% (6.1 mV) in both
revisions. DRC and LVS are clean. Coverage is 100% of lines and 99.46% of
branches: three branches of the recombiner's new form are not reached by
the locked bench. The mutants caught are 27 of 30 and 19 of 20, with the
four survivors of release 1.0. Sign-off's equivalence check passed with 705
(base) and 609 (ECO) of 18,200 compare points resting on random cycles.
