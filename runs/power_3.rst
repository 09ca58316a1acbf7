.. ==========================================================================
.. power_3.rst : power by mode of the release 1.2 base
.. ==========================================================================

=====================================
Run power-3: power by mode
=====================================

1. Run
======

``make power-modes`` was run on the frozen copy of release 1.2's routed
base, with sign-off's extracted wires of that base at ss::

    make power-modes POWER_MODES_NETLIST=/var/cache/sabha_ref12/base/6_final.v \
      POWER_MODES_SPEF=/var/cache/sabha_ref12/base/ss_100C_1v60.spef \
      POWER_MODES_OUT=build/power_modes/ref12

It builds four simulations of the routed netlist (the bench's ``workload``
run, idle, core reset held and scan shift), writes each one's toggles as
SAIF, and sums the power in the timer with the wires and each mode's SDC.
The run took 8 min 50 s with 6 threads: 299 s for the builds, 208 s for the
simulations (204 s of them the workload) and 22 s for the six power
sessions. A second run gave the same figures.

=====================  ========  ========  ========  ========
Figure, mW             func      idle      reset     shift
=====================  ========  ========  ========  ========
Total                  76.94     56.95     98.91     70.71
SRAMs, fixed           48.00     48.00     48.00     48.00
SRAMs, Liberty         3.29      0.14      17.82     4.56
Clock network          7.54      5.06      12.35     3.46
Sequential             8.18      3.59      13.59     6.36
Combinational          9.93      0.16      7.15      8.33
=====================  ========  ========  ========  ========

The functional total is 76.938 mW against 76.926 mW in sign-off's run
rec-7. The same power session with sign-off's own activity gave
76.914 mW. Every pin had activity, and the 1,103 drivers without wires are
outputs without loads.

2. Findings, cause and fix
==========================

**Kit flop models.** The first builds used the kit's Verilog models, as
the scan shift simulation does. The workload failed from its first
snapshot::

    BENCH FAIL beam word 0 (snapshot 0): got tuser 00 tlast 0 tdata 0192fffc, expected 00 0 00000000

The combinational cells of the netlist matched their Liberty functions
over every input, and replacing the kit's clock gate model alone changed
nothing. With models of the flops that update at the clock edge by
nonblocking assignment, and of the clock gates, the run passes. The
harnesses take both from ``tests/power_cells.sv``.

**Activity window.** The simulator's SAIF counts toggles from the moment
that it is opened, but its duration and low times from time 0. The script
cuts the window out of the file before the timer reads it.

**Core reset.** With ``rst_core_n`` held low, 12 of the 15 clock gates pass
every edge, and the block draws 98.9 mW, more than in the workload.

3. Checks of the script
=======================

The script was seen to fail on the ECO netlist, whose ``ID`` the base bench
rejects, on the ECO netlist read with the base SPEF (756 drivers with
loads and no wires), on an activity file read at the wrong scope (99.95% of
pins without activity) and on a missing SPEF.

4. Not checked
==============

No state other than the workload has been through sign-off's IR check, so
the reset figure of about 7.9 mV is scaled from the workload's 6.1 mV.
Glitches are not counted. The shift patterns are random bits, and the ECO
revision was not run.
