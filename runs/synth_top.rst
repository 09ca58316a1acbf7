==================================
First synthesis of the whole block
==================================

1. Result
=========

The block was synthesized at the slow corner (ss, 1.60 V, 100 C) from the
functional constraints, at ``LANES = 4``, by ``make synth``. It took 17 s
on four threads. The table gives the figures of the run.

+------------------------------------------+------------------+
| figure                                   | value            |
+==========================================+==================+
| cells, with the eight SRAMs              | 41,775           |
+------------------------------------------+------------------+
| registers                                | 6,291            |
+------------------------------------------+------------------+
| standard cell area                       | 396,867 um2      |
+------------------------------------------+------------------+
| slack by the layout estimate             | 0.07 ns          |
+------------------------------------------+------------------+
| headroom of a build for speed            | 3.84 ns          |
+------------------------------------------+------------------+
| worst slack, ideal clocks, no buffering  | -2.07 ns         |
+------------------------------------------+------------------+
| register bits removed as unread          | 20 of 6,311      |
+------------------------------------------+------------------+

The count is 13% over the planned 37,000 and within the limit of 74,000.
The unit trials (``unit_trials.rst``) put the block at about 35,500 cells
with three lanes.

2. Paths
========

The estimate's latest paths are the product stages of the FFT twiddle and of
the lanes, each with a little slack:

::

    u_channelizer.u_fft.u_twiddle.product_qi[0] -> out_i[18]           slack 0.068
    u_rotation_array.gen_lane[3].u_lane.word_q[17] -> product_qc[28]    slack 0.071
    u_rotation_array.gen_lane[2].u_lane.sin_q[0] -> product_is[30]      slack 0.074

Without buffering, the synthesis timer finds the same lanes short, because
the broadcast word and the sine value fan out unrepaired:

::

    Endpoint u_rotation_array.gen_lane[2].u_lane.product_qc[30]$_DFF_P_/D, slack -2.069
    Endpoint u_channelizer.u_fir.product_i[0][25]$_SDFF_PP0_/D, slack -2.005

Every per-lane copy of the reload decision (``reload_q``) kept its own flop.
The 20 removed bits are unread top bits of products and of the FFT's last
stage.

3. Second run
=============

The RTL of the focus sequencer, the rotation array and the top changed
after the first run, and the same command was run again. The table compares
the two runs.

+------------------------------------------+------------------+------------------+
| figure                                   | first run        | second run       |
+==========================================+==================+==================+
| cells, with the eight SRAMs              | 41,775           | 41,911           |
+------------------------------------------+------------------+------------------+
| registers                                | 6,291            | 6,291            |
+------------------------------------------+------------------+------------------+
| standard cell area (um2)                 | 396,867          | 397,774          |
+------------------------------------------+------------------+------------------+
| slack by the layout estimate (ns)        | 0.07             | 0.13             |
+------------------------------------------+------------------+------------------+
| worst slack, ideal clocks, no buffering  | -2.07            | -2.03            |
+------------------------------------------+------------------+------------------+

The latest path of the second run is a lane's accumulator:

::

    u_rotation_array.gen_lane[1].u_lane.first_3 -> accumulator_i[21]   slack 0.131

The same RTL was also synthesized at ``LANES = 3`` into a separate folder,
to settle the lane count. It gave 36,531 cells (5,821 registers, 353,951 um2
of standard cells) with 0.12 ns of slack by the estimate, 1.3% below the
planned 37,000, against 13% above it at four lanes.

4. Open points
==============

Synthesis warns (SV-276) that ``rtl/beam_buffer.sv`` line 139 can read
``lane_result`` past its end, where simulation gives x and the netlist any
value. 869 nets are over the slew limit before layout repair, the worst the
reset and scan enable trees, which layout buffers.
