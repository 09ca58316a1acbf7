.. ==========================================================================
.. full_2.rst : whole sign-off run after the layout closure
.. ==========================================================================

=============================================
Run full-2: whole sign-off after the closure
=============================================

1. Run
======

A whole sign-off run with ``--record`` on the layout of commit c008e76 (RTL
of a620a94), after the layout closure. The verdict was SIGNOFF FAIL: 28
checks passed and DRC failed on five markers of rule npc.2. The figures went
into ``runs/signoff.csv``.

The table gives the main figures against those of run full-1.

==============================  ======================  ======================
Figure                          full-1                  full-2
==============================  ======================  ======================
cells, fill and taps excluded   40,364                  47,964
setup slack, ss, func           -0.664 ns               +0.681 ns
hold slack, worst corner        +0.076 ns               +0.161 ns
IR drop, VDD / VSS              not run                 0.35% / 0.46%
power at ss, workload           92.6 mW                 96.9 mW
DRC                             pass                    5 npc.2 markers
LVS                             pass                    pass
==============================  ======================  ======================

2. Misses
=========

DRC reported five npc.2 spacing markers, among them at (1449.08, 599.66),
(2514.74, 583.20) and (2767.90, 594.08) um. They were first taken for tie
cells beside other cells, since the flow padded only conb_1. Run full-3
traces them to and2_0 cells and gives the fix.

The report's path excerpts of this run were not kept: the build folder of
the machine that ran it is gone, and only the figures above, which were
copied into the run table, the sign-off table and this record, remain.
