==============================================
Placement, equivalence and early sign-off
==============================================

1. Result
=========

The second synthesized netlist was placed by the flow (floorplan, scan swap,
global placement, chain stitching, repair and legalization), written out as
Verilog, proved equal to the RTL, and judged by the sign-off command's early
run. Every step passed. The table gives the figures that ``make test``
printed.

+-------------------------------------------+-------------------------------+
| figure                                    | value                         |
+===========================================+===============================+
| die                                       | 5671.10 x 1134.22 um          |
+-------------------------------------------+-------------------------------+
| cell area with scan                       | 437,187 um2                   |
+-------------------------------------------+-------------------------------+
| cells on rows, taps included              | 45,583                        |
+-------------------------------------------+-------------------------------+
| setup slack, ss, estimated wires          | 0.418 ns                      |
+-------------------------------------------+-------------------------------+
| hold slack, ss, estimated wires           | -0.150 ns                     |
+-------------------------------------------+-------------------------------+
| scan chains                               | 8 on clk_core (771 to 777     |
|                                           | flops), 1 on clk_reg (87)     |
+-------------------------------------------+-------------------------------+
| equivalence of the placed netlist         | equivalent, 45 s with         |
|                                           | placement                     |
+-------------------------------------------+-------------------------------+
| early sign-off                            | SIGNOFF PARTIAL, 5 passed     |
+-------------------------------------------+-------------------------------+

The early run read both modes at every corner:

::

    PASS  constrained  19 of 19 items passed, 50 s
            note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_reg_n
    PASS  exceptions   3 of 3 items passed, 50 s
    PASS  sdc          21 of 21 items passed, 50 s
    PASS  placement    2 of 2 items passed, 194 s
    figures: timed_endpoints=28677 exceptions=8 excepted_endpoints=6070 max_delays_ns=12.5

2. Constraint changes that it needed
====================================

A first early run, on a scratch netlist with the block's ports, failed the
``sdc`` check in shift mode, because the specification's port budgets name
only the functional mode:

::

    fail input_delay/shift: beam_tready: no [[timing.port]] gives input_ns
    (the SDC has [0, 5.5] ns as written at ss_100C_1v60)

The sign-off configuration now gives the streams and the register port the
same budgets in shift mode, and the scan ports a fifth of the core period
in both modes. OpenSTA refuses a slew limit on pins (STA-0100), so the SRAM
pins are held to a limit of 0.75 ns on the whole design, and the kit's
0.04 ns limit is left to ``[[timing.macro_pin]]``.

3. Clean checkout
=================

``.ci/run`` was run on a copy of the working tree without its build folder,
with an empty home folder. It built everything from the RTL (synthesis,
views, floorplan, placement, placed netlist, proof, early run, floorplan
check) besides the bench, model and lane runs, and ended with exit 0 after
13 min 17 s. The bench gave ``bench_snapshot_cycles=5641``, and the LANES 3
and 6 runs passed.

4. Not covered
==============

The early run judges constraints and taps with ideal clocks and no
parasitics. Hold at the fast corner, routing, the clock tree and every
check of the whole run were not run. The hold slack of -0.150 ns is before
the clock tree and before hold repair.
