.. ==========================================================================
.. full_1.rst : first whole sign-off run on the routed layout
.. ==========================================================================

==========================================
Run full-1: first whole sign-off
==========================================

1. Run
======

``make signoff`` at three lanes, on the first routed layout (commit 1ac6a2e
holds its flow, a620a94 its RTL). The run took 51 min, of which DRC took
50 min on one thread. The verdict was SIGNOFF FAIL with 24 checks passed.

The table gives the main figures of the run.

==============================  ======================
Figure                          Value
==============================  ======================
logic cells (synthesis)         35,767
placed cells                    40,364
utilization                     46.13%
die                             5,564.4 x 1,112.9 um
power at ss, workload           92.6 mW
setup slack, ss, func           -0.664 ns
hold slack, worst corner        +0.076 ns
clk_core latency, skew          3.94 ns, 0.520 ns
router violations               0
DRC, LVS                        pass, pass
==============================  ======================

2. Misses, cause and fix
========================

The lanes' product stage missed setup at ss by 0.664 ns on 94 endpoints:

::

    fail setup/func/ss_100C_1v60: -0.66407 ns, u_rotation_array.gen_lane[1].u_lane.word_q[17]
         to u_rotation_array.gen_lane[1].u_lane.product_qc[30]; 94 of 11960 endpoints miss

The flow's own estimate after global route had been +0.34 ns, so its wire
model was about 1 ns optimistic against the extraction with the kit's
calibre rules. The closure run gives the flow the same layer RC, extracts
after routing and repairs on the routed database.

Slew over the SDC's 0.75 ns limit on 2,151 pins at ss (worst 1.86 ns on the
enable of the channelizer's clock gate) had the same cause. Two SRAM read
data pins carried about 50 fF against the macro's 27.56 fF, because their
capture registers stood far from the pins; the closure run places every
capture register at its ``dout0`` pin. Six clock pins had 152 ps of slew at
the typical corner against 150 ps.

``structure`` failed on the eight reserved bits of the stave word, which are
unread by design; they are now listed under ``[[allow]]``. ``ir`` stopped
because the east source points were those of the four-lane die; they now
follow the three-lane floorplan. ``record`` needs a run with ``--record``.

The next whole run, after the layout closure, is recorded as run full-2.
