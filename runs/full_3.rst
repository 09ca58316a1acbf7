.. ==========================================================================
.. full_3.rst : whole sign-off run after the npc.2 fix
.. ==========================================================================

==========================================
Run full-3: whole sign-off after npc.2
==========================================

1. Run
======

``make signoff`` on the layout of commit cb8037e (RTL of a620a94), built from
an empty build folder on a new machine. Sign-off took 25 min, most of it in
DRC, which runs on one thread beside the other checks. The verdict lines
were as follows.

::

    FAIL  drc          3 of 4 items passed, 1512 s
            fail pending/rule/npc.2: nothing fails under the pending row
            sabha_bf:drc:rule/npc.2: remove the row
    SIGNOFF FAIL sabha_bf (not signed off): 29 passed; failed: drc;
            not applicable: frozen, rebuilt, levels, faults

Every check passed on the layout. The only failing item was the pending row
of npc.2, which had nothing left under it, and the row was then removed.

2. npc.2 markers of run full-2
==============================

The layout of run full-2 was rebuilt unchanged on the new machine, and the
cells at the five marker positions were listed from each stage's database.
Each marker lay on the shared edge of an ``and2_0`` and an abutting cell.

===================  =============  ===========================  =============
Position (um)        and2_0         Abutting cell                Orientation
===================  =============  ===========================  =============
(1449.08, 599.66)    ``_60318_``    ``_60276_`` a32oi_1, west    MX
(2514.74, 583.20)    ``_47473_``    ``_47596_`` o21ai_1, east    R180
(2767.90, 594.08)    ``_38488_``    ``_38477_`` o21ai_1, west    MX
(2436.62, 565.76)    unnamed        ``_47008_`` o21ai_0, west    R0
(2910.42, 761.60)    ``_44065_``    o21ai_0, east                MY
===================  =============  ===========================  =============

The last two positions are cell edges found by the abutment scan below, and
the pending row gave only the first three markers. The three that were
traced through the stages were ``and2_1`` after placement and ``and2_0``
after the clock-tree stage: its timing repair sized them down in place, and
its legalization padded only ``conb_1``. A spacing check of the npc layer between every pair
of the 210 cell types of the layout, each abutted in both orientations, was
run on the kit's cell layouts. It found 48 failing pairs, and every one holds
``and2_0`` or ``conb_1``. Both masters are now padded by one site on either
side in the setup that every stage reads, so each legalization, the ECO's
included, keeps them apart from their neighbours. A scan of the rebuilt layout's rows for abutting failing pairs, which found
the five edges above in the old layout, finds none, and DRC reports no
marker.

3. Worst paths
==============

The worst path of each mode and check is listed below, from the sign-off
timing reports with extracted wires and 5% derates.

=====  =====  ======  =========  =====================================  =====================================
Mode   Check  Corner  Slack      Start point                            End point
=====  =====  ======  =========  =====================================  =====================================
func   setup  ss      +0.493 ns  ``gen_lane[2].u_lane.word_q[1]``       ``gen_lane[2].u_lane.product_ic[29]``
func   hold   ss      +0.566 ns  ``u_channelizer.request_data[0][13]``  ``u_channelizer.u_hist0.u_macro``
func   hold   ff      +0.169 ns  ``u_fft.u_stage_a.delay_i[0][13]``     ``u_fft.u_stage_a.delay_i[1][13]``
shift  setup  ss      +2.455 ns  ``u_register_port.core_addr[0]``       ``u_register_file.core_rdata[17]``
shift  hold   ss      +0.566 ns  ``u_channelizer.request_data[0][13]``  ``u_channelizer.u_hist0.u_macro``
shift  hold   ff      +0.169 ns  ``u_fft.u_stage_a.delay_i[0][13]``     ``u_fft.u_stage_a.delay_i[1][13]``
=====  =====  ======  =========  =====================================  =====================================

The functional setup path runs through a lane's product stage (a full-adder
chain of ``fa_1`` cells after ``word_q``), launched 5.90 ns into the tree
behind the lane's clock gate.

4. Figures
==========

The table compares the run with run full-2.

==============================  ================  ================
Figure                          full-2            full-3
==============================  ================  ================
cells, fill and taps excluded   47,964            48,526
setup slack, func, ss           +0.681 ns         +0.493 ns
hold slack, ff                  +0.161 ns         +0.169 ns
clock skew, latency (sign-off)  not kept          0.533 ns, 5.56 ns
IR drop, worst rail             0.46%             0.46%
power at ss, workload           96.9 mW           97.2 mW
DRC markers                     5 (npc.2)         0
LVS                             pass              pass
lines, branches covered         not kept          100%, 99.57%
mutants caught, all / control   26 of 30 / met    26 of 30, 16 of 20
==============================  ================  ================

5. Where the cells went
=======================

Synthesis gives 36,052 instances, of which 8 are SRAMs. The table follows
each stage's database of this layout, with cells sorted by the name that the
step gives them and resized cells found against the synthesized netlist.
Taps (48,332), fillers and antenna diodes (61) are left out.

==================  ======================================================  ==========
Stage               Kind                                                    Cells
==================  ======================================================  ==========
synthesis           logic cells and 8 SRAMs                                 36,052
floorplan           5,821 flops swapped for scan flops                      0
placement           buffers of the timing-driven global placement           about 8,170
placement           repair buffers for slew, load and fanout                668
placement           port buffers                                            175
placement           ties for constant pins                                  125
placement           synthesis buffers removed                               -364
placement           cells resized                                           (4,308)
clock tree          tree buffers and inverters                              1,177
clock tree          repair buffers                                          142
clock tree          hold buffers                                            244
clock tree          gates remapped by timing repair (971 for 687)           284
routing             antenna repair buffers                                  21
routed repair       hold buffers                                            1,779
total                                                                       48,473
==================  ======================================================  ==========

Sign-off's placed count (48,526) excludes the SRAMs and includes the diodes.
Two thirds of the growth come from placement, which buffers the strip's long
nets while it places. The hold buffers of the routed repair were the largest
later step, and section 6 takes them out.

6. Repair margins
=================

Every repair works at a 20% slew and capacitance margin, and the clock-tree
stage and the routed repair add a setup margin of 0.2 ns and a hold margin
on top of the 50 ps hold uncertainty and the 5% derate. Each margin is held
against the measured gap between the flow's figure and the next figure, as
the table shows.

=============  =============  ========================================  ==========================
Margin         Stage          Measured gap                              Decision
=============  =============  ========================================  ==========================
setup 0.2 ns   clock tree     +0.322 ns estimated, +0.132 ns extracted  kept
                              after routing (0.19 ns lost)
setup 0.2 ns   routed repair  flow +0.261 ns, sign-off +0.493 ns        kept for the ECO provision
hold 0.15 ns   clock tree     +0.150 ns estimated, +0.068 ns extracted  kept
                              after routing (0.08 ns lost)
hold 0.15 ns   routed repair  flow +0.172 ns, sign-off +0.169 ns        lowered to 0.05 ns
slew, cap 20%  every stage    375 slew misses found at placement,       kept
                              worst slew 0.356 ns at sign-off (0.75)
=============  =============  ========================================  ==========================

A trial of the routed repair at a hold margin of 0.05 ns on this layout left
setup at +0.493 ns and hold at +0.118 ns in sign-off's slack, electrical,
clocks and corners checks, with 643 hold buffers in place of 2,023. The
margin still covers the nets that the ECO reroutes and the few picoseconds
by which flat timing of the chip can differ from the block's own. The next
whole run, full-4, is made with it.

7. Own checks
=============

``make checks`` ran after sign-off. The scan chain trace and the scan shift
simulation passed through all nine chains (781 bits each), and the
four-state reset check passed. Its other checks ran on a bench that was
being changed at the time, so they are taken from run full-4.
