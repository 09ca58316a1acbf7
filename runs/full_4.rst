.. ==========================================================================
.. full_4.rst : release run of both revisions from a clean checkout
.. ==========================================================================

============================================================
Run full-4: both revisions from a clean checkout, release
============================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 077a568
beside the lock, with an empty build folder. It built the base from the
RTL to GDS, signed it off, ran the base's own checks, built the ECO
revision on the base's routed database, signed it off and ran the ECO's own
checks. The whole run took 56 min. The verdict lines follow.

::

    PASS  drc          3 of 3 items passed
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sabha_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  frozen       9 of 9 items passed
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sabha_bf-eco: 31 passed; not applicable: rebuilt, levels, faults

The release bars held for both revisions, so nothing is open.

2. Worst paths
==============

The worst path of each mode and check of the base is listed below, from
the sign-off timing reports with extracted wires and 5% derates. The ECO
revision has the same worst paths and slacks, except shift setup at ss
(+2.498 ns on the same path).

=====  =====  ======  =========  =====================================  =====================================
Mode   Check  Corner  Slack      Start point                            End point
=====  =====  ======  =========  =====================================  =====================================
func   setup  ss      +0.616 ns  ``gen_lane[1].u_lane.word_q[2]``       ``gen_lane[1].u_lane.product_is[23]``
func   hold   ss      +0.460 ns  ``u_reg_reset.stage2``                 ``u_register_port.req_level``
func   hold   ff      +0.129 ns  ``reg_addr[0]`` (port)                 ``u_register_port.core_addr[0]``
shift  setup  ss      +2.513 ns  ``u_register_port.core_addr[0]``       ``u_register_file.core_rdata[17]``
shift  hold   ss      +0.475 ns  ``u_channelizer.request_data[0][30]``  ``u_channelizer.u_hist0.u_macro``
shift  hold   ff      +0.129 ns  ``reg_addr[0]`` (port)                 ``u_register_port.core_addr[0]``
=====  =====  ======  =========  =====================================  =====================================

The functional setup path is still a lane's product stage. The hold path at
ff now runs from the register port's address input, whose hold delay the
lower routed hold margin left at +0.129 ns.

3. Figures
==========

The table compares the base with run full-3, whose layout had the higher
routed hold margin and the padding set in the setup.

==============================  ==================  ==================  ==================
Figure                          full-3              full-4 base         full-4 ECO
==============================  ==================  ==================  ==================
setup slack, func, ss           +0.493 ns           +0.616 ns           +0.616 ns
setup slack, shift, ss          +2.455 ns           +2.513 ns           +2.498 ns
hold slack, ff                  +0.169 ns           +0.129 ns           +0.129 ns
clock skew, latency (sign-off)  0.533, 5.56 ns      0.307, 5.03 ns      0.307, 5.03 ns
placed cells                    48,526              47,750              47,747
logic cells, synthesis          35,767              35,767              35,998
cell area                       462,072 um2         456,829 um2         456,832 um2
utilization, placed / final     46.52% / 46.99%     46.47% / 46.90%     46.90% final
IR drop, worst rail             0.46%               0.46%               0.46%
power at ss, workload           97.2 mW             96.9 mW             96.9 mW
DRC markers, LVS                0, pass             0, pass             0, pass
lines, branches                 100%, 99.57%        100%, 99.71%        100%, 99.71%
mutants, all / control          26 of 30, 16 of 20  27 of 30, 19 of 20  27 of 30, 19 of 20
==============================  ==================  ==================  ==================

4. Where the cells went
=======================

The cells by kind and stage are given in the record of run full-3. The
layout holds 996 hold buffers in all, where run full-3's held 2,023, since
the routed repair now works to a 0.05 ns margin. The ECO stage added 107
cells (79 gates of the patch and 28 buffers), removed 110, and moved or
resized none.

5. Own checks
=============

The own checks ran after each sign-off, as the table shows.

===========================  =================================================================
Check                        Result
===========================  =================================================================
scan chain trace             9 chains, longest 717 flops, every scan flop on a chain
scan shift simulation, base  9 chains, 781 bits each, no mismatch
four-state reset check       no control output unknown after either reset
port cycle trace             all 11 runs equal the record
clock report                 skew 0.314 ns (bound 0.65), insertion 5.114 ns (bound 6.5)
ECO provision                density 45.7%, 2.234 ns into ``multiplier_x``, leaf with 11 sinks
floorplan                    utilization 46.47%, every other item passed
ECO equivalence proof        EQUIVALENT, with ``scan_en`` held at 0
ECO cells added or moved     107 added and 0 moved, against 300
ECO port cycle trace         base unchanged, the ECO differs in snapshot 9 of ``zones`` alone
scan shift simulation, ECO   9 chains, 781 bits each, no mismatch
===========================  =================================================================

6. Not checked
==============

The SRAM paths, the power and the IR drop rest on the SRAMs' typical-only
views and are estimates. Toggle coverage is not reported by sign-off for
this RTL.
