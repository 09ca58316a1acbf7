=============================================
Timing, slew and clock closure of the layout
=============================================

1. Result
=========

The layout flow now estimates wires with the kit's extraction values,
extracts the routed design as sign-off does, and repairs on those
parasitics in a stage of its own. The partial sign-off run (slack,
electrical, clocks, placement, routing and antenna) passed every item.
The table compares the layout before and after.

+--------------------------------------+----------------------+----------------------+
| figure (sign-off)                    | before               | after                |
+======================================+======================+======================+
| setup WNS, func, ss                  | -0.664 ns            | +0.681 ns            |
+--------------------------------------+----------------------+----------------------+
| setup TNS, func, ss                  | -18.47 ns (94 ends)  | 0                    |
+--------------------------------------+----------------------+----------------------+
| hold, ss / ff                        | 0.381 / 0.076 ns     | 0.557 / 0.161 ns     |
+--------------------------------------+----------------------+----------------------+
| slew over 0.75 ns, ss                | 2,151 pins           | 0 (worst 0.37 ns)    |
+--------------------------------------+----------------------+----------------------+
| capacitance over the limit, ss       | 7 pins               | 0 (dout0 worst 6 fF) |
+--------------------------------------+----------------------+----------------------+
| ports without a buffer               | not recorded         | 0                    |
+--------------------------------------+----------------------+----------------------+
| clock pin slew, tt                   | 153 ps (6 over 150)  | 88 ps                |
+--------------------------------------+----------------------+----------------------+
| cells, fill and taps excluded        | 40,372               | 47,964               |
+--------------------------------------+----------------------+----------------------+
| flow design area over core area      | 46.1 %               | 47.0 %               |
+--------------------------------------+----------------------+----------------------+
| layout runtime, floorplan to GDS     | about 1 min          | 1.5 to 3 min         |
+--------------------------------------+----------------------+----------------------+

The flow's own figures by stage, at the slow corner for setup and the fast
one for hold, are given in the next table.

+-------------------------------+------------+-----------+-------------+
| stage and parasitics          | setup WNS  | setup TNS | hold (fast) |
+===============================+============+===========+=============+
| 3_place, placement estimate   | +0.066     | 0         | (ss) 0.084  |
+-------------------------------+------------+-----------+-------------+
| 4_cts, placement estimate     | +0.530     | 0         | 0.150       |
+-------------------------------+------------+-----------+-------------+
| 5_route, global routes        | -0.431     | -2.083    | 0.115       |
+-------------------------------+------------+-----------+-------------+
| 5_route, extracted            | +0.428     | 0         | 0.068       |
+-------------------------------+------------+-----------+-------------+
| 5_repair, extracted           | +0.428     | 0         | 0.167       |
+-------------------------------+------------+-----------+-------------+
| sign-off                      | +0.681     | 0         | 0.161       |
+-------------------------------+------------+-----------+-------------+

2. Setup
========

Sign-off failed 94 endpoints in the lanes' product stage (worst
``gen_lane[1].u_lane.word_q[17]`` to ``product_qc[30]``, -0.664 ns), while
the flow had read +0.34 ns after global routing. The flow took wire values
from the technology LEF, about 0.08 fF/um and 0.9 ohm/um on met2. An
extraction of the routed block with the max rules gave 0.16 to 0.19 fF/um
and 1.67 ohm/um on met1 and met2. The flow now sets those values for the
slow corner and the min rules' values for the fast one. After routing it
extracts with the same rules, and the repair stage works on that extraction.
The flow now reads 0.25 ns below sign-off on the same endpoint
(``u_twiddle.product_qr[26]``), and the global-route estimate 0.86 ns below
the extraction, so no repair runs on global routes.

3. Slew, capacitance and ports
==============================

With the real wire values, and 20% slew and capacitance margins in every
repair, no pin exceeds 0.75 ns. The net into
``u_channelizer.u_datapath_gate.u_gate/GATE`` (1.86 ns before) is buffered.
The capture register of every used ``dout0`` bit (224 on eight SRAMs) is now
placed next to its pin before global placement and held there, and its net
is kept from repair, so the read data wires load the pins with 6 fF at most,
against 50 fF before. Input and output ports now get their own buffers, which
the first run of this series lacked (56 ports failed ``port_buffers``).

4. Clocks
=========

The worst clock pin slew at typical was 153 ps, which is 253 ps at the slow
corner. The tree builder and clock-net repair now aim at 200 ps at the slow
corner, with leaf clusters of 16 sinks and 60 um at most, and the corrected
clock wire values. Sign-off reads 88 ps at typical.

5. Hold and the repair stage
============================

Routing took about 0.1 ns of hold at the fast corner. The repair stage
(5_repair) reads the extracted parasitics, repairs slew, setup and hold,
legalizes only new and resized cells, and reroutes their nets
incrementally, followed by a detailed route. It added about 1,400 hold
buffers and brought fast-corner hold from 0.064 to 0.167 ns, with no router
or antenna violation.

6. Not covered
==============

Only the six checks named above were run. Equivalence, gate-level
simulation, power, IR drop, DRC and LVS were not run on this layout. The
cell count rose by 19%, mostly repair buffers and hold buffers, and the
placement estimate of hold margin was not tuned to reduce them. SRAM paths
rest on the typical-only SRAM model and are estimates.
