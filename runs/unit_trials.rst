=====================================
Trial synthesis of the units
=====================================

1. Purpose
==========

Each unit was synthesized alone as soon as its RTL was written, so that the
lane count and the longest paths could be judged before the top level
existed. The runs used the synthesis script of the block with a scratch
constraint file: a 12.5 ns clock on the unit's clock port (clk_reg at 40 ns
for the register port), 0.35 ns setup uncertainty, 5% derates, the locked
driver and load, and 2 ns of budget on every other port. The library was the
slow corner (ss, 1.60 V, 100 C). The SRAM macros count as cells but not as
cell area.

2. Results
==========

The table lists each unit at ``LANES = 4``. The slack is the synthesis
estimate of the layout (wires, clock tree and port buffers), which spends
spare time on area, so a slack near zero does not mean a tight path. The
headroom column is the tool's guess of what a build for speed would leave at
the same clock, and is the better measure of logic depth.

+----------------------------+--------+-----------+-----------------+---------+------------+
| unit                       | cells  | registers | cell area (um2) | slack   | headroom   |
|                            |        |           |                 | (ns)    | (ns)       |
+============================+========+===========+=================+=========+============+
| stave_ingress              | 2,430  | 820       | 28,665          | 3.83    | 6.69       |
+----------------------------+--------+-----------+-----------------+---------+------------+
| channelizer (with FIR, FFT)| 10,897 | 1,764     | 108,767         | 0.02    | 4.27       |
+----------------------------+--------+-----------+-----------------+---------+------------+
| snapshot_buffer            | 213    | 106       | 3,137           | 5.19    | 5.23       |
+----------------------------+--------+-----------+-----------------+---------+------------+
| focus_sequencer            | 2,494  | 384       | 23,355          | 0.03    | 5.00       |
+----------------------------+--------+-----------+-----------------+---------+------------+
| rotation_lane (one lane)   | 5,209  | 466       | 42,902          | 0.08    | 4.53       |
+----------------------------+--------+-----------+-----------------+---------+------------+
| rotation_array, 4 lanes    | 20,780 | 1,868     | 172,161         | 0.08    | 4.23       |
+----------------------------+--------+-----------+-----------------+---------+------------+
| rotation_array, 3 lanes    | 15,668 | 1,401     | 129,315         | 0.05    | 4.23       |
+----------------------------+--------+-----------+-----------------+---------+------------+
| beam_buffer                | 429    | 138       | 4,862           | 5.18    | 5.23       |
+----------------------------+--------+-----------+-----------------+---------+------------+
| recombiner                 | 848    | 248       | 9,497           | 0.06    | 6.46       |
+----------------------------+--------+-----------+-----------------+---------+------------+
| register_file              | 2,365  | 817       | 32,825          | 1.40    | 7.92       |
+----------------------------+--------+-----------+-----------------+---------+------------+
| register_port              | 180    | 89        | 2,598           | 8.78    | 8.82       |
+----------------------------+--------+-----------+-----------------+---------+------------+

The units add up to 40,636 cells at four lanes and 35,524 at three, before
the top level's own logic. A lane costs about 5,200 cells, not the 5,000 of
the plan, so three lanes come nearer the planned 37,000.

3. Longest paths
================

The latest path of every unit with little slack is a product stage, as the
plan expects. The following lines are taken from the estimate reports.

::

    rotation_lane    word_q[2] -> product_ic[30]                   arrives 11.77 ns, needed 11.83
    channelizer      u_fft.u_twiddle.operand_imag[1] -> product_ii[32]  arrives 11.95 ns, needed 11.97
    channelizer      u_fir.capture_coefficient[1][1] -> u_fir.product_q[1][26]  arrives 11.93, needed 11.97
    focus_sequencer  multiplier_g[2] -> product[26]                 arrives 11.78 ns, needed 11.81

The lane's product stage was built again for an 8 ns clock. It met that
clock by the estimate (6,601 cells, 27% more than at 12.5 ns), so the lane
has at least 4 ns of logic headroom at 80 MHz. The lane's phase recurrence
(``step[0]`` to ``step[23]``) is not among the latest paths.

The timer of the synthesis tool, with ideal clocks and wire loads by fan-out
alone, shows the same product stages short before any buffering:

::

    channelizer   Endpoint u_fir.product_q[1][26]$_SDFF_PP0_/D, slack -1.649
    channelizer   Endpoint u_fft.u_stage_d.delay_q[0][20]$_DFF_P_/D, slack -1.451
    rotation_array  worst slack -0.942
    recombiner    worst slack -0.765
    focus_sequencer worst slack -0.529

These figures are before layout repair. The FIR product in the channelizer
and the last FFT stage are the paths to watch at the top level.

4. Not covered
==============

The unit runs time each unit's ports against an arbitrary 2 ns budget, so
paths that cross units (the broadcast snapshot word, the reload decision and
the SRAM read capture) are not judged here. Hold is not timed in synthesis.
Cell counts grow with scan insertion and layout repair.
