.. ==========================================================================
.. power_1.rst : power recovery of release 1.1, step by step
.. ==========================================================================

==============================================
Runs power-0 to power-2: power recovery
==============================================

1. Runs
=======

Each step was built from the RTL to GDS with ``make final gds`` and judged
with sign-off's power check alone
(``signoff run signoff/sabha_bf.toml --only power``, each in a folder of its
own) on the routed layout, which simulates the ``workload`` run on the final
netlist and sums the power at ss with extracted wires. ``make
power-report`` (``tests/power_breakdown.py`` and ``tests/clock_gating.py``)
then split sign-off's ``power/instances.tsv`` by unit and by cell kind and
counted the flops behind each clock gate. The breakdown script fails on a
line that it cannot read. It was seen to fail on a copy of the table with a
power of ``n/a``::

    POWER BREAKDOWN FAIL /tmp/bad.tsv:101: a power is not a number: 'u_bad.x\tsky130_fd_sc_hd__inv_1\t1e-6\tn/a\t0\t1e-6'

============  ================================================  =======  =========
Run           Layout                                            Power    Step
============  ================================================  =======  =========
power-0       release 1.0 base (layout of run full-4)           96.9 mW
power-1       SRAM clock gates (commit 2922b80)                 82.1 mW  -14.8 mW
power-2       configuration and FIFO gates, frozen outline      75.0 mW  -7.1 mW
              (commit 1dcfff8)
trial-pl-1    timing-driven placement without its own           75.5 mW  +0.5 mW,
              buffering                                                  rejected
trial-dens-1  placement density 0.65 in place of 0.5            74.4 mW  -0.6 mW,
                                                                         rejected
trial-dens-2  placement density 0.6                             76.2 mW  +1.2 mW,
                                                                         rejected
============  ================================================  =======  =========

The power goal of the specification is 85.0 mW. The release 1.1 base
(commit d28c83b, run full-5) also drops the write and push conditions that
its gates made redundant, and it draws 75.9 mW. Its clock tree came out
with 1,333 cells and 7.0 mW, against 1,179 cells and 6.35 mW in power-2,
which is the spread between placements that section 5 describes.

2. Where the power went
=======================

The release 1.0 base drew 96.9 mW. The table gives it by cell kind. The
SRAMs' 48 mW is the fixed 6 mW a macro that the limits set, and the rest of
their share is the ``clk0`` energy of their view, which the view charges at
every edge, selected or not.

============================  =======  ========  ========  ========  ========
Kind                          Cells    power-0   power-1   power-2   dens-1
============================  =======  ========  ========  ========  ========
SRAMs                         8        65.82     51.30     51.30     51.30
Clock gates                   5 to 15  0.02      0.04      0.05      0.04
Clock tree buffers            1,235    9.50      9.25      6.35      5.80
Flops                         5,821    11.95     12.03     7.86      7.90
Hold buffers                  996      0.08      0.03      0.05      0.09
Placement and repair buffers  10,470   4.43      4.15      4.49      4.32
Other logic                   29,155   5.13      5.35      4.92      4.96
Total                                  96.93     82.13     75.00     74.41
============================  =======  ========  ========  ========  ========

Cell counts are those of power-0, and the figures are in mW. Column
dens-1 is trial trial-dens-1. By unit, with
each unit's SRAMs and the cells that layout added attributed to the unit
whose cells they drive, power-0 had the channelizer at 36.2 mW, the
snapshot and beam buffers at 17.4 and 17.3 mW, the rotation array at
14.3 mW, the register file at 4.2 mW, the stave ingress at 4.1 mW, the focus
sequencer at 2.2 mW and the recombiner at 1.1 mW.

In power-0, 2,811 of the 5,821 flops and all eight SRAMs ran on the ungated
``clk_core`` tree. An idle flop there draws about 2.5 uW from its clock pin
alone. ``make bank-activity`` counted the core cycles of the workload in
which each large bank takes a new value. The idle banks on the ungated tree
were the register file's configuration and zone registers (765 flops,
loaded once in the run), the stave FIFO's entries (768 flops, 6.9% of
cycles), the recombiner's copy of the fan map (64 flops, once) and most of
the focus sequencer's 24-bit words (2% to 10% of cycles). The lanes'
product, phase and rotation registers load in 69% to 76% of cycles, as the
lane gates already allow.

3. SRAM clock gates
===================

The eight SRAMs ran at 10.6% (history), 8.5% (beam) and 41.6% (snapshot) of
edges after the change, and the SRAMs' share fell from 65.8 to 51.3 mW.
Each wrapper gates its macro clock with ``select | select_q``, as section
7.1 of the specification gives. An assertion in the wrapper checks in every
bench run that the macro took ``csb0`` high at the last edge before each
stop. With the enable cut to ``select`` alone, in a copy of the RTL outside
the project, the port trace check failed in every run on it::

    [7606000] %Error: sram_512x32.sv:61: Assertion failed in port_trace_top.bench.dut.u_channelizer.u_hist0: sram_512x32: macro clock stops while the macro is selected

A first form of the assertion restated the enable instead of reading it,
and did not fail on that copy. It now reads the gate's own enable net.

4. Configuration and FIFO gates
===============================

The register file's configuration and zone registers got a gate opened by
each write access, and the FIFO's entries one opened by each push. Flop
power fell from 12.0 to 7.9 mW and the clock tree's from 9.2 to 6.3 mW.

The first build of this change failed the ``workload`` and ``registers``
runs. The configuration registers showed zero after reset, because a
simulation that starts with the reset asserted gives an asynchronous clear
no falling edge, so the registers clear only at clock edges, and the gate
was shut. The gate is now held open while the core reset is asserted, as
the lane gates already were.

Before that cause was found, the FIFO gate alone had failed the
``workload`` run in the project's own simulation with the kit's model of
the clock gate, and passed with a model of the cell's Liberty function and
also when an unrelated display statement was added. The kit's model drives
its latch through a separate inverter on ``CLK``, and the cycle-based
simulator can then let the latch take an enable that changes at the same
rising edge. The project's RTL simulations (port trace, lane runs, bank
activity) now use ``tests/kit_cells.sv``, a model of the cell's function.
Sign-off's bench and gate-level runs use models of their own and are not
affected. All 11 port traces match the record with the new RTL.

The gates of power-1 and power-2 raised the cell area from 388,017 to
about 389,000 um2, and the floorplan, which derived the die from the
present cell area, widened the core by up to six sites. The
outline was frozen at RTL freeze, so the floorplan now derives it from the
cell area of the netlist at the freeze (388,017 um2), and the die stays
5,564.40 by 1,112.88 um.

5. Buffers
==========

The 10,470 placement and repair buffers of power-0 drew 4.4 mW. They were
traced back through buffer chains to the cell that drives each net and
forward to the cells that it feeds, on the layout of power-2.

===================  ===============  =======  =======  ============
Unit of the loads    Net span         Buffers  mW       Median span
===================  ===============  =======  =======  ============
rotation array       100 to 500 um    1,742    2.42     181 um
rotation array       under 100 um     1,734    0.61     34 um
rotation array       over 500 um      173      0.36     919 um
stave ingress        100 to 500 um    212      0.20     212 um
channelizer          all              3,006    0.30     26 to 817 um
other units          all              2,460    0.16
===================  ===============  =======  =======  ============

None sits on a net to or from an SRAM, because the capture registers stand
at the macros' data pins. Three quarters of the buffers' power is in the
lanes, inside the cones of the four product registers and the sine and
cosine tables, which load in three quarters of all cycles. In power-2,
timing-driven global placement left 8,116 buffers, and the clock-tree
stage's timing repair removed 1,825 and inserted 2,732 against its 0.2 ns
setup margin, which section 6 of the full-3 record holds against the
0.19 ns that routing and extraction take.

Trial trial-pl-1 turned off the buffering that timing-driven global
placement does on its own. The clock-tree repair then inserted 6,574
buffers (6,259 of them in one pass for 86 endpoints), the routed layout had 5,992 repair
buffers in place of 8,869, and the power rose by 0.5 mW, because the new
buffers sat on the same busy cones. It was not kept.

Trial trial-dens-1 raised the placement's target density from 0.5 to 0.65,
so that each unit's flops stand in tighter clusters. The clock tree then
had 1,137 cells and drew 5.80 mW in place of 6.35 mW, and the routed repair
ended at +0.54 ns setup in place of +0.25 ns, but the lane buffers kept
their span (179 um), so their length comes from the size of the lanes'
arithmetic and not from the placement's spread. Its whole sign-off of the
base passed every check but the comparison with the recorded figures, with
setup at +0.752 ns, hold at +0.124 ns and no DRC marker. The ECO provision
failed on it, because the window around the focus sequencer reached 60.4%
against the specification's 60%::

    ECO PROVISION FAIL density 60.4% not below 60%

Trial trial-dens-2 at 0.6 kept the window at 55.5% and ended the routed
repair at +0.66 ns, but its clock tree came out with 1,422 cells and
7.48 mW, and the block drew 76.2 mW. The tree's power moves by about
1.7 mW with the tree builder's clusters from one placement to the next,
more than the density itself gains, so no trend was found and the density
stays at 0.5.

6. Not done
===========

The focus sequencer's idle words (431 flops, 1.1 mW) were not gated,
because the functional ECO patches that unit and its provision holds setup
into its staging registers. The stave pin registers load in almost every
cycle because their enable is the ready, not a transfer, but they are 29
flops (0.1 mW). The lanes' start-value and curvature registers (288 flops,
2% of cycles) run behind the lane gates and were not gated apart. Glitch
power is not counted by sign-off, and the SRAM figures rest on the
typical-only view, so every figure here is an estimate.
