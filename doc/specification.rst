.. ==========================================================================
.. specification.rst : Sabha-BF design, arithmetic and budgets
.. ==========================================================================

=========================================
Sabha-BF Receive Beamformer Specification
=========================================

--------------
1 Design
--------------

Sabha-BF is the focused cross-array receive beamformer of a wideband
Mills-cross sonar processor. It takes 32 staves of complex baseband at
200 kS/s each, splits every stave into 16 subbands, forms 32 receive beams in
every subband with chirp-z steering and a range-dependent quadratic focusing
term, and sums each beam's subbands by transmit fan into 128 pencil beams per
snapshot. It is one flat block (top module ``sabha_bf``, no hardened
partition) in sky130 with ``sky130_fd_sc_hd`` cells and eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. The ports, the register map and
the behaviour at resets are specified in the Sabha-BF Interface
Specification.

The block runs ``clk_core`` at 80 MHz. From release 2.0 it is also signed
off as a 100 MHz grade, with ``clk_core`` at 10 ns, which serves staves at
up to 250 kS/s in the same 6,400-cycle snapshot interval. The layout is
built for 10 ns, and the figures below are those of the 80 MHz rating.

A snapshot is 16 consecutive samples of every stave. The main rates follow
from the input rate and the core clock.

=====================================  ==================  ====================
Quantity                               Value               Derivation
=====================================  ==================  ====================
Input rate, all staves                 6.4 MS/s            32 x 200 kS/s
Core clock ``clk_core``                80 MHz              12.5 ns period
Core cycles per input word             12.5                80 / 6.4
Snapshot interval                      6,400 cycles        512 words x 12.5
Subband snapshot words                 512                 16 subbands x 32
Beam spectrum words                    512                 32 beams x 16
Pencil beams per snapshot              128                 4 fans x 32 beams
=====================================  ==================  ====================

Every unit must finish its share of a snapshot within the snapshot interval.
The bench measures the sustained figure as ``snapshot_cycles``, which must
not exceed 6,400.

---------------------------
2 Units and Data Flow
---------------------------

Data flows from west to east through the units below. The planned cell
counts are for ``LANES`` = 4.

========================================  ==================================  ===========  ===========
Unit                                      Function                            Memories     Cells
========================================  ==================================  ===========  ===========
``stave_ingress``                         stream slave, 32-entry FIFO,        none               1,500
                                          stave order check
``channelizer``                           64-tap polyphase filter,            H0 to H3          11,000
                                          16-point FFT
``snapshot_buffer``                       subband snapshot ping-pong,         S0, S1               700
                                          read capture, broadcast register
``focus_sequencer``                       counters, start values,             none               3,500
                                          zones and ping, reload decision
``rotation_array``, ``rotation_lane``     ``LANES`` lanes of phase            none         5,000 each
                                          recurrence, sine lookup, complex
                                          multiply and accumulate
``beam_buffer``                           beam spectrum ping-pong,            B0, B1               600
                                          lane write arbitration
``recombiner``                            fan sums, stream master             none               1,200
``register_port``, ``register_file``      request and acknowledge             none               1,500
                                          handshake, register map
========================================  ==================================  ===========  ===========

The wrappers ``sram_512x32``, ``clock_gate``, ``sync_2ff`` and
``reset_sync`` hold the kit cells, one module each. The total is about
40,000 cells at four lanes and 35,000 at three, and one lane moves the count
by about 13%. ``LANES`` is therefore set within 3 to 6 from the first
synthesis, to the value whose count comes nearest 37,000, before the die is
fixed.

----------------
3 Arithmetic
----------------

This section is bit exact. The reference model and the RTL both implement
exactly these operations, and the bench compares every output word.

3.1 Notation
============

``>>`` is an arithmetic shift right, which rounds towards minus infinity.
``sat16(x)`` clamps ``x`` to [-32768, 32767]. ``R(x)`` rounds half away from
zero and is used only to build tables. Phase quantities are unsigned modulo
2^24, where 2^24 is one full turn.

Word sizes are given in Q-format, as integer bits (sign included) and
fraction bits, following the data format conversion described in section 4.1
of "Efficient FPGA architecture of optimized Haar wavelet transform for image
and video processing applications" (Sarkar and Bhairannawar). Each
intermediate word keeps every fraction bit of its inputs until a stated
rounding point, and gains exactly the integer bits that its operation can
produce.

3.2 Word Sizes
==============

The table gives every stage's word. A full-scale value is 1.0, and the bound
column gives the largest magnitude that the stage can produce.

==========================  =====  =====  =====  ==========================================
Word                        Bits   Int    Frac   Bound and overflow
==========================  =====  =====  =====  ==========================================
Stave sample ``x``          12     1      11     input, [-2048, 2047]
Prototype tap ``h``         16     1      15     largest branch sum of abs(h) is 32,001
Tap product ``h x``         28     2      26     exact
Branch sum, four taps       30     4      26     below 32,001 x 2048, no overflow
Branch output ``v``         16     1      15     abs(v) at most 32,001, no saturation
FFT after stage A           17     2      15     one bit of growth
FFT after stage B           18     3      15     one bit of growth
Twiddle ``W``               16     2      14     16384 is 1.0
FFT after twiddle           19     4      15     abs(wr) + abs(wi) at most 1.414
FFT after stage C           20     5      15     one bit of growth
FFT output ``X``            21     6      15     one bit of growth
Snapshot word ``S``         16     1      15     X / 16, saturates (sat16)
Phase, step, curvature      24     0      24     modulo one turn, wraps by design
Sine table address ``p``    10     0      10     top bits of the phase
Sine and cosine             16     1      15     at most 32,767
Rotator sum of products     32     2      30     at most 32,768 x 46,340
Rotated word ``re``         17     2      15     at most 46,340
Accumulator                 23     8      15     32 x 2^16 bound, no overflow
Beam spectrum ``Y``         16     1      15     accumulator / 32, saturates (sat16)
Fan sum, four subbands      18     3      15     no overflow
Pencil beam                 16     1      15     fan sum / 4, clamp never acts
==========================  =====  =====  =====  ==========================================

The snapshot word saturates only when a component of ``X / 16`` exceeds full
scale. A complex tone within full scale cannot reach it, because the filter's
largest branch gain is 0.977. The beam spectrum saturates in the same way
only for a coherent sum above full scale. The accumulator is one bit wider
than the sine table's bound of 46,340 requires, so it holds 32 words of the
full 17-bit range.

3.3 Polyphase Filter
====================

Frame ``m`` of a stave is its samples ``16m`` to ``16m + 15`` since the last
core reset, and sample ``16m + b`` is branch ``b``. The prototype ``h[n]``
has 64 taps, is symmetric (``h[n] = h[63 - n]``) and is listed below in rows
of 16 from ``h[0]``.

.. code-block:: text

     -7    -34    -84   -164   -277   -426   -606   -810  -1024  -1226  -1392  -1486  -1473  -1311   -960   -384
    452   1569   2980   4683   6659   8873  11276  13800  16367  18891  21280  23442  25291  26751  27761  28277
  28277  27761  26751  25291  23442  21280  18891  16367  13800  11276   8873   6659   4683   2980   1569    452
   -384   -960  -1311  -1473  -1486  -1392  -1226  -1024   -810   -606   -426   -277   -164    -84    -34     -7

The taps are a Kaiser window (beta 6) times ``sinc((n - 31.5) / 16)``, scaled
so that the largest branch sum of ``abs(h)`` is 32,001. The branch sums of
frame ``m`` use tap ``k`` = 0 to 3, which is frame ``m - k``.

.. code-block:: text

  xI(k, b), xQ(k, b) = 12-bit sample of frame m - k at branch b, or 0 when m - k < 0
  vI(b) = (sum over k of h[16 * (3 - k) + b] * xI(k, b) + 1024) >> 11
  vQ(b) = (sum over k of h[16 * (3 - k) + b] * xQ(k, b) + 1024) >> 11

A tap with no sample since reset is forced to zero by masking the captured
SRAM word with a valid bit. It is never formed by multiplying an unknown
word by zero, so four-state simulation stays clean.

3.4 Sixteen-Point FFT
=====================

The FFT is radix-2^2 with decimation in frequency, on complex integers
``v[n] = vI(n) + j vQ(n)``. It performs exactly these operations.

.. code-block:: text

  A (span 8)   for i in 0..7
                 a[i] = v[i] + v[i+8],  a[i+8] = v[i] - v[i+8]
  B (span 4)   for h in 0..1, i in 0..3, p = 8h + i
                 t = a[p+4] if h = 0, else (-j) * a[p+4]      (-j) * (x + jy) = y - jx
                 b[p] = a[p] + t,  b[p+4] = a[p] - t
  twiddle      for p in 0..15, p = 8 k1 + 4 k2 + n3, e = n3 * (k1 + 2 k2), (wr, wi) = W[e]
                 cI = (bI * wr - bQ * wi + 8192) >> 14
                 cQ = (bI * wi + bQ * wr + 8192) >> 14
  C (span 2)   for g in (0, 4, 8, 12), i in 0..1
                 d[g+i] = c[g+i] + c[g+2+i],  d[g+2+i] = c[g+i] - c[g+2+i]
  D (span 1)   for g in (0, 2, ..., 14)
                 t = d[g+1] if (g / 2) is even, else (-j) * d[g+1]
                 o[g] = d[g] + t,  o[g+1] = d[g] - t
  output       X[k] = o[p] with k = bitreverse4(p)

Up to the twiddle rounding, ``X[k]`` is the sum over ``n`` of
``v[n] exp(-j 2 pi n k / 16)``. The twiddle table holds
``W[e] = (R(16384 cos(2 pi e / 16)), R(-16384 sin(2 pi e / 16)))``, of which
the FFT uses ``e`` = 0, 1, 2, 3, 4, 6 and 9.

===  ========  ========     ===  ========  ========
e    wr        wi           e    wr        wi
===  ========  ========     ===  ========  ========
0    16384     0            5    -6270     -15137
1    15137     -6270        6    -11585    -11585
2    11585     -11585       7    -15137    -6270
3    6270      -15137       8    -16384    0
4    0         -16384       9    -15137    6270
===  ========  ========     ===  ========  ========

The snapshot word of subband ``s`` and stave ``t`` is
``S[s][t] = (sat16((XI[s] + 8) >> 4), sat16((XQ[s] + 8) >> 4))``, written to
the free snapshot SRAM at address ``s * 32 + t``.

3.5 Start Values
================

The subband frequency index is ``off(s) = s`` for ``s`` below 8 and
``s - 16`` otherwise, and ``g(s) = CARRIER + off(s)``, a signed value from
-8 to 262. For beam ``b`` and subband ``s`` the focus sequencer forms the
start values below from the working copies of section 5.3.

.. code-block:: text

  u      = signed24((BEAM_START + b * BEAM_SPACING) mod 2^24)
  K      = signed24(curvature of the snapshot)
  step0  = (g * u - 15 * g * K) mod 2^24
  curv2  = (g * K) mod 2^24
  phase0 = ((-124 * g * u + 961 * g * K) mod 2^27) >> 3

These place the phase reference at the array centre, stave 15.5, so that the
phase of stave ``t`` is ``g u (t - 15.5) + g K (t - 15.5)^2 / 2``. The
curvature is scaled by ``g`` for every subband, because a focusing phase's
second difference grows with the subband's centre frequency.

3.6 Rotation Lane
=================

A lane forms one beam ``b`` in one subband ``s`` over 32 cycles, one stave a
cycle, with stave ``t`` as the inner loop.

.. code-block:: text

  phase(0) = phase0,  step(0) = step0
  phase(t+1) = (phase(t) + step(t)) mod 2^24
  step(t+1)  = (step(t) + curv2) mod 2^24                        t = 0..31
  p = phase(t) >> 14,  q = p >> 8,  i = p & 255
  sin(p) = T[i], T[255-i], -T[i], -T[255-i]   for q = 0, 1, 2, 3
  cos(p) = sin((p + 256) mod 1024)
  reI(t) = (I * cos - Q * sin + 16384) >> 15                    (I, Q) = S[s][t]
  reQ(t) = (I * sin + Q * cos + 16384) >> 15
  accI = sum over t of reI(t),  accQ likewise
  Y[b][s] = (sat16((accI + 16) >> 5), sat16((accQ + 16) >> 5))

The quarter-wave sine table is ``T[i] = R(32767 sin(2 pi (i + 0.5) / 1024))``
for ``i`` = 0 to 255, so ``T[0]`` = 101 and ``T[255]`` = 32767. The half-step
offset keeps the table symmetric and free of a zero entry. ``Y[b][s]`` is
written to beam SRAM address ``b * 16 + s``.

3.7 Recombiner
==============

``FAN_MAP0`` holds fans 0 and 1 and ``FAN_MAP1`` fans 2 and 3. Nibble
``4 f' + i`` of the register, with ``f'`` = fan mod 2 and slot ``i`` = 0 to 3,
is the subband of slot ``i`` of that fan. For fan ``f`` = 0 to 3 (outer) and
beam ``b`` = 0 to 31 (inner), the pencil beam is given below.

.. code-block:: text

  outI = sat16((sum over i of Y[b][map[f][i]].I + 2) >> 2)
  outQ = sat16((sum over i of Y[b][map[f][i]].Q + 2) >> 2)
  beam_tuser = f * 32 + b,  beam_tlast = 1 on f = 3 and b = 31

--------------------------
4 Channelizer Schedule
--------------------------

4.1 History Layout
==================

History SRAM ``Hj`` holds one tap of every branch of every stave, at address
``stave * 16 + branch``. Frame ``m`` is written into ``H(m mod 4)``, so each
sample is written once, over the oldest frame, and SRAM ``j`` holds tap
``k = (m - j) mod 4`` when frame ``m`` completes. The coefficients rotate
with the frame count instead of the data shifting. The history word is I in
bits 11:0 and Q in bits 27:16, with the other bits written as 0.

Input writes are aligned to stave 0 by the ingress, so one frame counter
serves every stave. The counter saturates at 3 after a core reset, and taps
that hold no sample since the reset are masked as in section 3.3, so the
first three snapshots after a reset are defined and match the model.

4.2 Jobs, Pending Bits and Port Priority
========================================

A frame completes with the write of its sixteenth sample. Every completed
frame queues a job, and the jobs run in the order their frames completed. A
job reads address ``stave * 16 + branch`` from all four history SRAMs for
the 16 branches in 16 consecutive cycles, forms the branch sums with four
complex-by-real multiply-accumulates, and streams them through a single-path
delay feedback FFT. The FFT advances only on valid input, and it is flushed
with invalid zero inputs after the last job of a snapshot, so no output of
stave 31 is held over into the next snapshot.

Input writes and job reads share port 0 of the history SRAMs. Arbitration
follows the rules below.

* A job that has started holds the port for its 16 cycles and is never
  interrupted, so the FFT receives every branch in order.
* In a cycle where the port is free, the FIFO head is written if its stave
  has no pending job.
* Otherwise, a queued job starts if the snapshot buffer has a free SRAM
  for its output.

A pending bit per stave is set when its frame completes and cleared when its
job has read the history. The FIFO head waits while its stave is pending, so
a sample can never overwrite a tap that a queued job still needs. When the
head waits, the FIFO fills and ``stave_tready`` falls.

At the rated input rate the jobs of the last instant of a snapshot queue up,
because a job takes 16 cycles and frames complete every 12.5. Job 31 reads
its history about 590 cycles after stave 0's frame completes, about 200
cycles before stave 31's next sample, and the FIFO holds only a few words.

4.3 Burst Case and FIFO Depth
=============================

The FIFO has 32 entries, which hold a whole instant of all staves. A burst of
32 staves back to back is therefore absorbed even if the channelizer takes
none of it. The case below is the front end sending every instant as such a
burst every 400 cycles, at the rated average. Cycle 0 is the first word of
the last instant of a snapshot.

===========  ====================================================================
Cycles       Events
===========  ====================================================================
0 to 31      Last instant arrives. Each word is written in the next cycle, and
             every stave becomes pending by cycle 32.
33 to 406    Jobs 0 to 21 run back to back, 17 cycles each with arbitration.
400 to 431   First instant of the next snapshot arrives. Staves 0 to 21 are not
             pending, and their words are written one a cycle from 407 to 428.
429 onwards  The word of stave 22 waits for its pending bit. Job 22 runs, then
             its write, and so on, one stave every 18 cycles.
about 607    Job 31 ends, and stave 31 is written in the next cycle.
===========  ====================================================================

The FIFO peaks at ten words (staves 22 to 31, waiting from cycles 422 to
431), and ``stave_tready`` stays high. Writes are given the free port ahead
of queued jobs for this reason. With the opposite priority, the last instant
alternates one write and one job per stave, the FIFO still holds the last
nine staves of the old instant when the next burst begins, and 40 entries
would be needed.

----------------------------------------
5 Rotation Array and Focus Sequencer
----------------------------------------

5.1 Passes
==========

The beams are formed in ``ceil(32 / LANES)`` passes of 512 cycles. In each
pass the snapshot SRAM is read in address order, subband outer and stave
inner, and each word is broadcast to every lane. Lane ``j`` forms beam
``pass * LANES + j``. The table gives the passes for every accepted lane
count.

=========  ========  ======================  ====================
LANES      Passes    Lanes in last pass      Cycles per snapshot
=========  ========  ======================  ====================
3          11        2                       5,632
4          8         4                       4,096
5          7         2                       3,584
6          6         2                       3,072
=========  ========  ======================  ====================

The cycle counts exclude the preparation step and the pipeline, which take
a few tens of cycles, so every lane count fits the 6,400-cycle interval.

5.2 Phase Recurrence
====================

Each lane runs the second-order recurrence of section 3.6 in registers.

.. code-block:: text

  phase <= reload ? phase_start : phase + step
  step  <= reload ? step_start  : step + curv2

At every beam start (every 32 cycles) the lane loads ``phase_start``,
``step_start`` and ``curv2`` from the sequencer, which computes them during
the previous beam period. The reload decision is computed by the sequencer
one cycle ahead and registered separately in every lane, and synthesis keeps
these copies apart. The loop inside a lane is then one 24-bit adder and one
2:1 multiplexer between registers.

The adder is written as a sum, and synthesis builds its carry network for
the clock. At 10 ns it builds a parallel-prefix network, which was 1.2 to
1.5 ns faster in the whole design than a hand-written Kogge-Stone adder of
the kind described in section 3.1 of the Sarkar and Bhairannawar reference
(run speed-1). The accumulators after the products use that written
adder, which was faster there.

The phase drives the sine table and a 16 by 16 complex multiplier, whose
products are registered before they are added into the accumulator. Each
lane gets a valid bit from the sequencer (beam below 32), which travels with
its pipeline. Only valid lanes are written to the beam buffer, whose 9-bit
address would otherwise wrap onto beam 0. A lane with no beam in the last
pass keeps its clock gate open until its last word of the previous pass has
left the pipeline, and is gated off after that.

5.3 Preparation Step
====================

The rotation array starts a snapshot when a full snapshot SRAM and a free
beam SRAM are both available. It then spends a preparation step before the
first beam. The step's decisions and copies are made at one clock edge, in
this order.

.. code-block:: text

  count_next = min(count + 1, 65535)
  crossing   = (zone + 1 < ZONE_COUNT) and (count_next >= ZONE_BOUNDARY[zone + 1])
  ping       = PING pending
  base:  K = ZONE_CURV[zone + 1] if crossing, else ZONE_CURV[0] if ping, else ZONE_CURV[zone]
  ECO:   K = ZONE_CURV[0] if ping, else ZONE_CURV[zone + 1] if crossing, else ZONE_CURV[zone]
  if ping:  count = 0,  zone = 0,  PING pending cleared
  else:     count = count_next,  zone = zone + 1 if crossing, else zone
  working copies: BEAM_START, BEAM_SPACING, CARRIER and K

Range zones are counted in snapshots since the last ping start. ``count``
and ``zone`` are cleared by a core reset. The curvature is taken from
``ZONE_CURV[zone]`` afresh at every step, so the base revision's collision
outcome (the next zone's curvature while the zone index returns to 0) lasts
exactly one snapshot. Every start value of the snapshot is computed from the
working copies, so a register write never splits a snapshot. Which writes
reach which snapshot is specified in the Sabha-BF Interface Specification,
section 7.

``count`` and ``zone`` change only at the step, and the step never lasts two
cycles, so ``count_next``, ``zone + 1`` and its one-hot select are
registered in the cycle before it, as is the step itself. The registered
values equal the direct ones at every step, which assertions in the RTL
check. The assertions are proved by induction, and with them the
sequencer's ports are proved equal to release 1.3's from reset (run seq-1). The register file's fields are still read at the step, because a
write up to the edge before it must reach that snapshot.

--------------------------------
6 Buffers and Flow Control
--------------------------------

The snapshot buffer and the beam buffer are ping-pong pairs. A reader
releases an SRAM after its last read, and the writer may use it from the
next cycle. A snapshot word addressed in cycle ``c`` reaches the lanes in
cycle ``c + 3`` (SRAM, capture register at ``dout0``, broadcast register).
A beam word addressed in cycle ``c`` reaches the recombiner in cycle
``c + 2``.

Each lane holds its result in an output register, and the beam buffer writes
the valid lanes' results one a cycle within the next 32 cycles, at address
``beam * 16 + subband``. When the last pass of a snapshot is written, the
beam SRAMs swap. The recombiner reads four words for every pencil beam
(512 reads a snapshot), copies ``FAN_MAP0`` and ``FAN_MAP1`` at the start of
each snapshot it reads, and sends 128 words.

The block never drops data internally. If ``beam_tready`` is held low, the
recombiner stops, the rotation array waits for a free beam SRAM, the
channelizer waits for a free snapshot SRAM, and finally ``stave_tready``
falls. At the rated input rate with ``beam_tready`` high, ``stave_tready``
stays high after reset, also for bursts of one instant as in section 4.3.
It falls only during the zero insertion that follows a stave order error.
This holds for one instant a 400-cycle slot. An order error after which a
second stave 0 is accepted within the same slot starts an extra instant,
and the input may then be throttled. A stave 0 taken while the zero words
are inserted waits until the FIFO has room, so no word is lost.

--------------
7 Memories
--------------

All eight SRAMs are ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.1 by
416.54 um) behind the wrapper ``sram_512x32``. The table lists the
instances.

============================  ============================  ======================  ==========================
Instances                     Use                           Address                 Word
============================  ============================  ======================  ==========================
``u_hist0`` to ``u_hist3``    channelizer history, a tap    stave * 16 + branch     I 11:0, Q 27:16, 12 bits
``u_snap0``, ``u_snap1``      subband snapshot ping-pong    subband * 32 + stave    I 15:0, Q 31:16, 16 bits
``u_beam0``, ``u_beam1``      beam spectrum ping-pong       beam * 16 + subband     I 15:0, Q 31:16, 16 bits
============================  ============================  ======================  ==========================

The flat names are ``u_channelizer.u_hist0.u_macro`` and likewise, with the
macro inside each wrapper named ``u_macro``. The pin sides below are taken
from the macro's LEF, in the macro's own coordinates.

=====================================================  =====  ==========  ======================================
Pins                                                   Layer  Edge        Position
=====================================================  =====  ==========  ======================================
``din0``, ``dout0``, ``wmask0``, ``addr0[1:0]``        met4   south       x 80 to 530 um
``clk0``, ``csb0``, ``web0``, ``addr0[8:2]``           met3   west        40 to 185 um from the south edge
``clk1``, ``addr1[1:0]``, ``dout1``                    met4   north       x 143 to 655 um
``csb1``, ``addr1[6:2]``                               met3   east        y 68 to 396 um
``addr1[8:7]``                                         met4   south       x 616 to 617 um
``vccd1``, ``vssd1``                                   met4   west, east  rings, with met3 along north and south
=====================================================  =====  ==========  ======================================

Only port 0 is used, because port 1's data pins are on the edge that faces
the die boundary in this floorplan. Port 1 is tied off (``csb1`` high,
``clk1`` low, ``addr1`` low). The wrapper drives ``csb0`` with
``~(cs & ~test_mode)``, ``web0`` with ``~we`` and ``wmask0`` with all ones.

Inputs are registered at the rising edge, and the macro reads and writes at
the falling edge. Read data appears 0.529 ns after the falling edge of the
cycle after the access in the typical view, and 0.58 ns with the 10% derate
that sign-off applies to the typical-only model (estimate). The read data
of every SRAM is therefore captured by a register placed at its ``dout0``
pins, clocked on the next rising edge, with no logic in between, and the
macro clock is balanced with that register. The half cycle is spent only on
the wire. The macros' Liberty also sets a 0.04 ns slew limit on the address
and mask pins that no kit cell meets, so the constraints replace it on those
pins with a limit that the drivers can meet, and give the reason.

7.1 Macro Clock Gate
====================

The macro's Liberty charges the same energy at every edge of ``clk0``,
selected or not, so each wrapper runs the macro clock through a clock gate
of its own. The gate is open for the edge of each access and for the edge
that follows the last access of a run. The macro takes ``csb0`` at the
rising edge and works while ``clk0`` is low, so a clock that stopped right
after an access would leave it selected, in its read or write phase, for as
long as the clock stayed stopped. The edge after the last access takes
``csb0`` high, and the clock then stops with the macro deselected.

===========================  ===============================================
Condition                    Gate
===========================  ===============================================
Access in the coming cycle   open
Access at the last edge      open, and this edge deselects the macro
Core reset asserted          open for the edge after the last access, then
                             closed
``scan_mode``                open through SCE, with the macro deselected
Otherwise                    closed
===========================  ===============================================

The enable is ``select | select_q``, where ``select`` is the wrapper's
``cs & ~test_mode`` and ``select_q`` is ``select`` taken at the last edge.
``select_q`` has no reset. Every request behind a wrapper's ``cs`` comes
from registers with a reset on the free core clock, so ``select`` is low
while the core reset is asserted and ``select_q`` follows one edge later,
which shuts the gate. A macro that was selected when the reset came gets
exactly one more edge, and that edge deselects it. In a simulation that
starts in reset, the request registers clear at the first edge and the
gate is shut from the third edge at the latest. A reset on ``select_q``
would either hold the gate open for the whole reset, as it did up to release
2.0, or stop a selected macro. A second assertion checks that the gate is
shut one edge after a reset is seen.
An assertion in the wrapper checks, at every edge of every run, that the
macro took ``csb0`` high at the last edge before each stop. The bench's
SRAM model checks the macro's side of the same rule. After every rising
edge of ``clk0`` that samples ``csb0`` low, the next rising edge must come
within one core period, counted from the first reset on, or the run fails.

The gate moves the macro clock pin below a gate, whose delay the tree
builder takes out of the tree above it, so the macro stays balanced with its
capture registers as section 7 requires. The half cycle of the read path
is then

.. code-block:: text

  slack = 6.25 - 0.35 - t_read - t_setup - (1.05 L_macro - 0.95 L_capture)

with the read of 0.58 ns and the capture setup of 0.45 ns of section 8.1.
The gate's own delay counts only where the builder leaves the macro pin
later than its capture registers. The table gives the SRAM margins of the
routed bases of both releases, from sign-off's timing with extracted wires
and derates.

============================  ======  ====================  ====================
Path                          Corner  Release 1.0, full-4   Release 1.1, full-5
============================  ======  ====================  ====================
Read data to capture, setup   ss      4.674 ns              4.624 ns
SRAM inputs, setup            ss      7.145 ns              7.068 ns
SRAM inputs, hold             ff      0.155 ns              0.148 ns
SRAM gate enables, setup      ss      no gate               6.507 ns
SRAM gate enables, hold       ff      no gate               0.375 ns
============================  ======  ====================  ====================

The gate cost the read path 50 ps and the input hold 7 ps.

----------------------------------------
8 Clocks, Resets and Crossings
----------------------------------------

``clk_core`` (80 MHz) clocks everything but the register port's front end.
``clk_reg`` (25 MHz, asynchronous to ``clk_core``) clocks only the register
port's input capture, its handshake and its output registers. The register
file is in the ``clk_core`` domain.

Each reset is asserted asynchronously and released through a two-stage
``reset_sync`` in its own domain. In ``scan_mode`` the synchronizer output
follows its input pin. No ``clk_reg`` flop is cleared by ``rst_core_n``,
because an asynchronous clear of a ``clk_reg`` synchronizer would change a
flop whose output feeds running ``clk_reg`` logic. A core reset clears the
core's acknowledge level, and the ``clk_reg`` side sees that through its own
synchronizer. An access whose acknowledge left the core before
``rst_core_n`` was asserted can therefore still be acknowledged up to three
``clk_reg`` edges after the assertion, with valid read data.

The crossings are listed below. The held fields and the read data register
have no reset, so a reset of the other side cannot change them while they
are in use.

=============================  ==================  =======================================
Signal                         Direction           Method
=============================  ==================  =======================================
Request level                  reg to core         ``sync_2ff``
``we``, ``addr``, ``wdata``    reg to core         held, qualified by the request level
Acknowledge level              core to reg         ``sync_2ff``
Read data                      core to reg         held, qualified by the acknowledge
``rst_core_n``                 pin to core         ``reset_sync`` on ``clk_core``
``rst_reg_n``                  pin to reg          ``reset_sync`` on ``clk_reg``
=============================  ==================  =======================================

A level handshake recovers from a reset of either side alone, where a toggle
handshake would not. The handshake and its latency are specified in the
Sabha-BF Interface Specification, section 5.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind ``clock_gate``,
with the scan enable on SCE. The wrapper instantiates the ``_4`` drive, and
the layout's repair may size a gate down where its load is small. There is
one gate per lane, one for the channelizer's filter and FFT datapath, one
for the recombiner, one for the register file's configuration and zone
registers, and one for the stave FIFO's entries. Each SRAM wrapper has a
gate of its own (section 7.1), whose SCE takes ``scan_mode``. The
configuration gate opens for each register write and is held open while
the core reset is asserted, so that the registers also see the reset in a
simulation that starts with it asserted. The FIFO gate opens for each push.

A lane's gate is open while the lane has a beam in the snapshot in progress
and until its last valid word has left the pipeline. The focus sequencer
holds the lane's ``lane_use`` while the snapshot in progress still has a
beam for the lane, and a word taken with ``lane_valid`` passes seven
registers, from the lane's input register to its result valid flag. The
enable is a register that the core reset sets, so the gate passes the first
edge after the reset. It shuts one edge after ``lane_use`` and the lane's
valid words have ended. Outside reset the gate is therefore bounded as
follows, where ``x(n)`` is the value that edge ``n`` of ``clk_core``
samples.

.. code-block:: text

  lane gate may pass edge n  only if  lane_use(n-1)
                                  or  lane_valid(m) for some m in n-8 .. n-1
                                  or  the core reset is asserted at edge n-1

A lane with no beam in the last pass, and every lane between snapshots, is
thus shut from the ninth edge after its last valid word.

Sign-off's simulations start with the core reset asserted and every
register at a random value, all ones or all zeros, and a simulated register
takes its asynchronous reset only at an edge of its own clock. A gate with
registers with a reset behind it must therefore pass an edge in reset
whenever one of them differs from its reset value, and only then. The table
gives each gate's behaviour while ``rst_core_n`` is asserted. In silicon the
reset clears the registers at once, so the gates that follow them shut at
once.

==================================  ==============================================================
Gate                                While the core reset is asserted
==================================  ==============================================================
SRAMs                               open for one edge after an access, which deselects the
                                    macro, then closed (section 7.1)
Lanes 0, 1 and 2                    open only while one of the lane's 18 registers with a reset
                                    (reload, first, last and valid stages, result valid) is set,
                                    which the first edge clears
Channelizer datapath                open only while one of its 128 registers with a reset (the
                                    filter's masks, valid, stave and position bits, the
                                    butterflies' and twiddle's positions and tags) is set
Configuration and zone registers    open, because its 765 registers all have a reset; the reset
                                    holds them, so the gate costs clock power only
Recombiner                          closed, because its enable reads only its own registers
                                    with a reset and the beam SRAM's read request
Stave FIFO                          closed, because ``push`` comes from registers with a reset
==================================  ==============================================================

The lanes' and the datapath's data registers have no reset and hold still
in reset. Each is loaded again before it reaches a valid result (phase,
step and curvature at the reload that starts each beam, the accumulator at
the first word, the filter's and butterflies' words under tags that the
reset cleared), so a reset in mid-traffic leaves no stale word at the
ports. Each gate enable is ``rst_n ? enable : |flags``, with the flags
gathered as one vector for the gate, and assertions in ``rotation_array``
and ``channelizer`` check at every falling edge in reset that no flag is set
and the gate is shut. Shutting the configuration gate the same way would
take a comparison of 765 registers with their reset values, about 250
cells, for about 5 mW of clock power in reset.

The table gives the flip-flops and SRAMs behind each gate and the share of
core clock edges that each gate passes in the ``workload`` run, from
sign-off's activity of the routed base (``make power-report``).

==================================  ==========  ========  ========================
Gate                                Flops       SRAMs     Edges passed
==================================  ==========  ========  ========================
Channelizer datapath                1,458       0         7.4%
Stave FIFO                          768         0         6.9%
Configuration and zone registers    765         0         below 0.1%
Lanes 0, 1 and 2                    466 each    0         76.0, 76.0 and 69.1%
Recombiner                          67          0         7.8%
History SRAMs H0 to H3              0           1 each    10.5 to 10.6%
Beam SRAMs B0, B1                   0           1 each    8.5%
Snapshot SRAMs S0, S1               0           1 each    41.6%
None (``clk_core``)                 1,286       0         every edge
None (``clk_reg``)                  87          0         every ``clk_reg`` edge
==================================  ==========  ========  ========================

The flops left on the ungated tree are mainly the focus sequencer's
(431), which the functional ECO patches, and the units' port and
handshake registers.

8.1 Clock Tree Bounds
=====================

The ``clk_core`` tree is held to a skew bound and an insertion delay bound at
ss, 1.60 V, 100 C. The skew ``S`` is the spread of clock arrival over all
``clk_core`` sinks, and the insertion delay ``L`` is the latest arrival, both
without derates. Registers count at the rising edge, and each SRAM clock pin
at both edges, because the macro takes its inputs at the rising edge and
reads at the falling one.

A setup check from a launching sink ``a`` to a capturing sink ``b`` loses
``1.05 L_a - 0.95 L_b`` to the clock under the 5% derates. The port budgets
count from the mean arrival, through the register nearest to it, so a port
register loses its distance from that register in the same way. Without
credit for the common part of the tree, both losses are bounded as follows.

.. code-block:: text

  1.05 L_a - 0.95 L_b  <=  S + 0.1 L

The table gives what each path class leaves for this term at ss once its own
delays are taken. The SRAM figures come from its typical-only Liberty with
the 10% derate and are estimates. The port delays are those of the worst
path of each class on the routed layout of run full-2, with extracted wires
and derates, and they include the hold delays that repair placed on the port
inputs.

==========================  ===================  ==================================================  ==========
Path                        Budget ns            Own delays                                          Left
==========================  ===================  ==================================================  ==========
SRAM read to capture        6.25 - 0.35          read data 0.58 ns, capture setup 0.45 ns            4.87 ns
Stave input                 12.5 - 4.5 - 0.35    pin to register 2.65 ns (1.45 ns of hold delay),    4.58 ns
                                                 setup 0.42 ns
``stave_tready``            12.5 - 4.5 - 0.35    clock to output 0.82 ns, register to pin 2.17 ns    4.66 ns
``beam_tready``             12.5 - 5.5 - 0.35    pin to the output registers' enable 3.65 ns,        2.64 ns
                                                 setup 0.36 ns
Beam outputs                12.5 - 5.5 - 0.35    clock to output 0.86 ns, register to pin 1.39 ns    4.40 ns
==========================  ===================  ==================================================  ==========

The ``beam_tready`` path binds. The tree gets half of its 2.64 ns, because a
larger clock term also lengthens the hold delays on the port paths at the
fast corner, and these come back in full at ss. The half is split equally
between the skew and the derate on the insertion delay. ``clk_reg`` has no
bound, because its ports leave half of its 40 ns period.

The bounds and the figures of the routed bases are listed below. The
clock gates of release 1.1 left both bounds in place, because the tree
builder balances the gated SRAM clock pins and the gated banks with the
other sinks.
``make clock-report`` measures them on the final database with the repair
stage's extracted wires, and fails when a bound of either grade is
exceeded, unless ``signoff/pending`` lists the miss.

At 100 MHz the ``beam_tready`` path was shortened to one AND-OR gate between
the pin and each register (section 4 of the interface specification gives
the port's behaviour, which is unchanged). On the routed base of release 2.0
it takes 2.10 ns from the pin to the register, 0.42 ns of it hold delay,
and the register's setup is 0.66 ns. The budget is derived in the same way.

.. code-block:: text

  10 - 5.5 - 0.35 - 2.10 - 0.66  =  1.39 ns left
  tree's half                       0.70 ns  =  S + 0.1 L
  S <= 0.35 ns,  L <= 3.5 ns

The hold delay on the path shows that the reason for the half still holds.
The term, not its split, is what the path needs. In release 2.0 it was
split equally, 0.35 ns of skew and 3.5 ns of insertion, and the tree built
by the tree builder from the north-centre clock pin missed both (0.385 and
5.227 ns in run full-11). From release 2.1 the tree is built on a trunk of
the block's own (section 8.2), whose buffers to the far ends of the strip
take about 3.5 ns at ss before the leaves, so insertion gets 4.0 ns and
skew the remaining 0.30 ns.

.. code-block:: text

  S <= 0.30 ns,  L <= 4.0 ns,  S + 0.1 L <= 0.70 ns

``make clock-report`` checks the skew, the insertion and the term of both
grades. The table gives the bounds and the trees of releases 2.0 and 2.1.

==================================  ==========  ==========  ====================  ====================
Quantity                            80 MHz      100 MHz     Release 2.0, full-11  Release 2.1, full-12
==================================  ==========  ==========  ====================  ====================
``clk_core`` skew ``S``             0.65 ns     0.30 ns     0.385 ns              0.255 ns
``clk_core`` insertion delay ``L``  6.5 ns      4.0 ns      5.227 ns              3.627 ns
Clock term ``S + 0.1 L``            1.30 ns     0.70 ns     0.908 ns              0.618 ns
==================================  ==========  ==========  ====================  ====================

==================================  ==========  ====================  ====================
Quantity                            Bound       Release 1.0, full-4   Release 1.1, full-5
==================================  ==========  ====================  ====================
``clk_core`` skew ``S``             0.65 ns     0.31 ns               0.36 ns
``clk_core`` insertion delay ``L``  6.5 ns      5.11 ns               4.77 ns
Clock term ``S + 0.1 L``            1.30 ns     0.82 ns               0.84 ns
==================================  ==========  ====================  ====================

8.2 Clock Tree Structure
========================

From release 2.1 ``clk_core`` runs on a trunk of the block's own, and the
tree builder builds only ``clk_reg``'s tree. A root ``clkbuf_16`` stands
below the north-centre clock pin and drives down to the core's centre line.
From there a binary H-tree of ``clkbuf_16`` runs along the strip to eight
taps, 692.9 um apart, with branches of 1,386, 693 and 346 um on met3 and
met4. Every path from the root to a tap has the same wire length and the
same cells.

The buffer spacing follows from the wire and the buffer at ss. With the
flow's met3 figures of 0.232 ohm/um and 0.162 fF/um, and ``clkbuf_16``'s
0.19 ns intrinsic delay and 1.09 ns/pF load slope, the repeater spacing of
least delay is about 3.2 mm, longer than the half strip of 2.78 mm, so delay
does not set the spacing. The slew does: with a slope of 1.40 ns/pF, the
next buffer's input stays within about 0.35 ns only while the wire's
capacitance is at most 0.21 pF, or about 1.3 mm of met3. The first branch of
1,386 um is at that limit, and the halving branches give the eight taps.

Each clock gate stands at the tap nearest the middle of its sinks. The
ungated sinks near each tap hang on a buffer at the tap in place of a gate,
which gives 23 slots. The channelizer's datapath gate, whose sinks span
2.1 mm, hangs two trunk levels higher on the west branch. Below each slot a
driver, ribs of at most eight leaves and 500 um, and leaves of at most 20
sinks and 150 um are placed by bisection. Every sink then has the same
cells above it: root, three trunk levels, slot, driver, rib and leaf.

The tree is balanced twice by sizing its buffers, from the kit's clock
buffers and clock delay cells. The first balance follows the build, on
global routes. The second follows timing repair, on a trial route of the
repaired placement with extracted wires, because global routes taken before
repair missed the routed tree by up to 0.15 ns at a slot. Hold is repaired
once more after it. The tree's cells and nets are then marked so that later
repair and the ECO leave them unchanged.

The table gives the tree of the routed base of each release.

==================================  ====================  ====================
Quantity                            Release 2.0, base-21  Release 2.1, full-12
==================================  ====================  ====================
Buffers and gates on ``clk_core``   1,269 and 15          512 and 15
Stages from the pin to a register   16 to 17              8, and 9 where a delay cell pads a slot
Mean arrival at ss, tt and ff       5.121, 2.837, 1.888   3.527, 1.974, 1.311
==================================  ====================  ====================

---------------
9 Floorplan
---------------

9.1 Outline and Utilization
===========================

The outline is a 5:1 rectangle between the transmit controller (north) and
the detection block (south). The utilization is the area of standard cells,
taps and macros over the core area, as sign-off computes it, on the placed
design before the clock tree, and it must be 46%. A tap every 28 um of each
row covers 1.6% of the area left free by the macros. With ``A_c`` the cell
area, ``A_m`` the macro area and ``U`` the utilization, the core area
follows.

.. code-block:: text

  A_core = (A_c + 0.984 A_m) / (U - 0.016)
         = (0.45 + 0.984 x 2.276) / (0.46 - 0.016) mm2  =  about 6.06 mm2

The cell area of 0.45 mm2 is the estimate for about 37,000 cells, and
``A_m`` is eight macros of 0.2845 mm2. A 5:1 die that holds this core inside
its inset is about 5,520 by 1,104 um, and section 9.2 aligns it to the
routing tile. The final figures are filled in from the first scan-inserted
netlist, after ``LANES`` is set, and frozen with the RTL.

The floorplan check holds the placed figure between 45.5% and 46.5%, and
the final figure, with tree, repair and hold buffers, is reported beside
it. Release 1.1 was placed at 46.498%, about 120 um2 below the top of that
band, and the spare and tie cells of section 13.1 take about 5,480 um2. The
placer's timing-driven iterations kept their own buffers and sizes, about
10.5% of the cell area, and with these the spares put the placed figure
above the band. Placement now takes them back and leaves the buffering to
the one electrical repair on the final placement, which meets the same
limits. The table gives the area of cells, taps and macros of the placed
design.

==========================================  ==============  ==========  ==========
Placement                                   Area            Placed      Final
==========================================  ==============  ==========  ==========
Release 1.1, run full-5, no spares                          46.498%     46.89%
Run trial-sp-1, placer's buffers kept       2,772,944 um2   46.56%
Run trial-sp-2, buffers left to repair      2,757,194 um2   46.29%
Release 1.2, run full-8                     2,758,181 um2   46.31%      47.07%
Release 2.0, run full-11, built for 10 ns   2,774,404 um2   46.58%      47.39%
Release 2.1, run full-12                    2,769,117 um2   46.49%      47.41%
==========================================  ==============  ==========  ==========

Release 2.0 was placed above the band. Synthesis for 10 ns added about
13,600 um2 of logic over the 12.5 ns netlist, and the shortened
``beam_tready`` path and the registers that keep the ECO provision's slack
added about 3,700 um2. Synthesis at its highest effort, synthesis for area
and area recovery at placement did not bring the figure into the band (run
speed-1, section 4).

Release 2.1 is placed inside the band by two changes at placement. Synthesis
reads the floorplan of a first netlist (die, rows, pins and SRAM places,
which the frozen outline fixes), so that its wire loads are those of the
strip, and the lanes and the filter come out about 5,000 um2 smaller for the
same slack. Placement repair's margins are derived from the limits. The
units that keep slack at 10 ns were already at their area-only size, so
synthesizing them to their own period gains nothing. Sizing down on the
routed paths with more than 1 ns of slack moves only the final figure.

Placement repair works on estimated wires, and its slew margin covers what
extraction adds. On the 22,138 nets that are the same in the placed and the
routed base of release 2.0, the routed slew was at most 1.071 times the
estimate on nets estimated above 0.45 ns. A 10% margin holds the estimate
to 0.675 ns, and 1.071 x 0.675 = 0.723 ns stays below the 0.75 ns limit. The
capacitance margin is 0: over every output pin of the ss library, the load
at which the output slew reaches 0.75 ns is at most 0.571 of the pin's
maximum capacitance, so a net that meets the slew limit cannot reach the
capacitance limit. The only fan-out limit, 4 on the SRAM outputs, is far
from the one register that each output drives. The repair after the tree
and after routing keeps its 20% margins.

The two trials used the first spare plan of 4,080 um2, and release 1.2 the
final one of 5,477 um2. The recovery takes no buffer or size from the lanes'
product stage in particular, which held the worst setup path of release 1.1
(0.543 ns in run full-5). In run full-8 its worst path has 0.532 ns, and
the worst path of the base, 0.526 ns, runs through the FFT twiddle product.

9.2 Macro Placement
===================

The SRAMs stand in four columns of two, flush with the north and south core
edges. The north row is in R0 and the south row in MX, so that every
macro's port 0 data pins face the channel between the rows, and port 0's
west-edge pins lie 40 to 185 um from the channel edge. Every column has a
slot of at least 60 um on its west side, H0 and H1 included, for those pins.
The slots carry a partial placement blockage so that they keep routing room.
The lane region in the middle has no macros and uses the full height.

The core is inset from the die by at least 5 um, so that the tie nets of
``clk1`` and ``addr1[1:0]`` on the macros' outer edges can be routed. The
macros' channel edges stand 0.8 um above a multiple of the 6.9 um routing
tile, measured from the die's south edge, because an edge 2.5 um off the
tile overflowed the global route. The channel is therefore a whole number
of tiles, and the south inset places the first channel edge. The vertical
stack for the estimate is given below.

==============================  ==========  ==============================
Item                            Height um   Top edge um
==============================  ==========  ==============================
South inset                     5.16        5.16
South row (MX)                  416.54      421.70 (61 tiles + 0.8)
Channel, 38 tiles               262.20      683.90 (99 tiles + 0.8)
North row (R0)                  416.54      1,100.44
North inset                     6.56        1,107.00
==============================  ==========  ==============================

With 5 um insets at the west and east ends, the die is then 5,535 by
1,107 um and the core 5,525 by 1,095.28 um (6.05 mm2). The estimated cell
area then gives a utilization of 46.0%.

9.3 Final Floorplan
===================

The floorplan was fixed from the scan-inserted netlist at three lanes and is
frozen with the RTL. The floorplan script derives the outline from the cell
area of that netlist (388,017 um2), so that the clock gates added after the
freeze for release 1.1 left the die, the core and the pins where they were.
The table gives the built figures, from run ``full-1`` of the run table. The north inset is larger than the stack above because
the rows snap to 2.72 um from the die corner, and only some core heights put
both channel edges within 0.1 um of their tile targets.

==============================  ==========================================
Item                            Value
==============================  ==========================================
Die                             5,564.40 x 1,112.88 um (6.19 mm2)
Core                            5,543.46 x 1,074.40 um (5.96 mm2)
Utilization, placed             46.5% (before the clock tree)
Utilization, final              47.1% (with tree, repair and hold buffers)
==============================  ==========================================

9.4 Pins and Sketch
===================

The stave pins sit on the west edge at the channel's height, with the
ingress next to them. The beam pins are on the south edge east of
``u_beam1``, with the recombiner's output registers next to them. The
register port, clock, reset and scan pins share the north edge over the
lane region, because the SRAM rows cover the rest of that edge.

.. code-block:: text

      north   reg_*, clk_*, rst_*, scan_* over the lane region
  +--+------+--+------+--+------+---------------------+--+------+----------+
  |  |  H0  |  |  H2  |  |  S0  |                     |  |  B0  |          |
  |  +------+  +------+  +------+   focus sequencer   |  +------+          |
  | ingress   channelizer       |   rotation lanes    |        recombiner  |
  |  +------+  +------+  +------+                     |  +------+          |
  |  |  H1  |  |  H3  |  |  S1  |                     |  |  B1  |          |
  +--+------+--+------+--+------+---------------------+--+------+----------+
    west stave_*          slots of 60 um west of each column    south beam_*, east end

----------------
10 Power Grid
----------------

Signals route on met1 to met4, and met5 carries only power. The grid has
met1 followpin rails, met4 vertical straps and met5 horizontal straps. Over
the SRAMs only met5 is used, and it joins the macros' met4 supply rings
(``vccd1``, ``vssd1``). The chip's met5 straps continue through the block's
west and east edges, so the supply sources for sign-off are those strap
ends. The block's drop adds to that of the chip's grid up to those ends, so
the limit is shared: the block takes 1% (16 mV) a rail and leaves 2% to the
chip, as the Sabha-BF Chip Integration Notes, section 6, state. The minimum
grid derived below meets only the whole limit, and the grid that the flow
builds meets the block's share.

Static IR drop is judged at ss, 1.60 V, 100 C, and must stay within 3%
(48 mV) on each rail. The block power below is the estimate that sized the
grid. The measured figures that follow it replace it.

=================================  ============  =========================================
Item                               Value         Basis
=================================  ============  =========================================
SRAMs                              48 mW         6 mW each, 3.75 mA at 1.60 V (estimate)
Logic switching                    14 mW         69 pF x 1.60^2 V2 x 80 MHz
Logic internal and leakage         7 mW          half of the switching power
Block total                        69 mW         43 mA, designed for 50 mA
=================================  ============  =========================================

The switched capacitance is 37,000 cells at 6 fF with an activity of 0.15
(33 pF), plus the clock load of about 9,000 flip-flops at 4 fF each (36 pF).

Sign-off measures the power of the routed layout on the ``workload`` run at
ss, with the SRAMs at the 6 mW of the limits plus the clock energy of their
typical-only view, so the SRAM figures are estimates. The table gives the
measured groups of both releases. Release 1.0 is the base of run full-4,
and release 1.1, with the clock gates of sections 7.1 and 8, is the base
of run full-5. The specification's power goal is
85 mW.

==========================  ===========  ===========  ==================================
Group                       Release 1.0  Release 1.1  Cause of the change
==========================  ===========  ===========  ==================================
SRAMs, fixed                48.0 mW      48.0 mW      6 mW a macro
SRAMs, clock energy         17.8 mW      3.3 mW       macro clocks gated to their access
Clock network               9.5 mW       7.0 mW       idle banks gated
Sequential                  12.0 mW      7.9 mW       idle banks gated
Combinational               9.6 mW       9.6 mW
Block total                 96.9 mW      75.9 mW      47.4 mA at 1.60 V
==========================  ===========  ===========  ==================================

Leakage (0.4 mW) is part of the groups. The block total of release 1.0 lay
above the 69 mW of the estimate, because the SRAM clock energy and the
clock load of the ungated flops had been left out. Its 60.6 mA passed the
50 mA that the grid was designed for, and by the met5 case below it gives
3.2 mA a strap of the built grid and about 16 mV, at the block's share.
Release 1.1 draws 47.4 mA, within the design current again, and the same
case gives 2.5 mA a strap and about 12 mV. Sign-off's static analysis
measured 7.3 mV (0.46%) for release 1.0, and the README gives the figure of
release 1.1.

The met5 straps dominate the drop, because they carry the whole current
from the die's ends. The strap sizes and their drops follow.

===========================  ===================  =======================================  =========
Layer                        Strap                Case                                     Drop
===========================  ===================  =======================================  =========
met5, horizontal             10.0 um, 160 um      6 straps a net, 15.8 ohm end to end,     32.9 mV
                             pitch a net          8.3 mA each, load at the centre (I R/4)
met4, vertical               1.6 um, 100 um       160 um segment, 4.7 ohm, 0.17 mA at      0.1 mV
                             pitch a net          three times the mean logic density
met1 rails                   0.48 um              100 um segment, 26 ohm, 2.8 uA           below 0.1 mV
Total                                                                                      about 33 mV
===========================  ===================  =======================================  =========

The strap resistance is taken over the die width of 5,535 um. The mean
logic current density is 13 mA over the 3.8 mm2 of core outside the macros
(3.5 nA/um2), and the met4 and met1 cases take three times that for the lane
region. The met5 figure takes all current at the strap's middle, which
bounds the drop of a strap fed at both ends. A uniform load would give half of it. The
15 mV left to the limit covers the vias, the uneven load and the error of
the power estimate. With a pitch of 160 um, every macro is crossed by at
least two straps of each net.

The grid that the flow builds is denser than this minimum, because the
straps also feed the SRAM columns from both sides. It has met5 straps of
8.0 um at a pitch of 55.2 um (19 for VDD, 20 for VSS) and met4 straps of
1.6 um at 41.4 um outside the macros. By the met5 case above, with 2.6 mA a
strap over 19.7 ohm, its drop is about 13 mV, within the block's 16 mV. The
measured figure is the sign-off run's, given in the README.

--------------------
11 Scan and Test
--------------------

Every flip-flop is a mux-D scan flop. Nine chains are stitched by location
after the first global placement. Chains 0 to 7 are on ``clk_core`` and are
balanced in length, and chain 8 is on ``clk_reg``, so no chain crosses a
clock and no lockup latch is needed. No chain ends on a synchronizer's first
stage.

``scan_en`` opens every register clock gate through SCE and selects the
scan input of every flop. ``scan_mode`` bypasses the reset synchronizers,
holds the SRAMs' chip selects inactive, so the macros are neither read nor
written in test, and opens the SRAMs' clock gates. ``scan_out`` is tied to
0 in the RTL and driven by the chains after stitching. A simulation shifts a
pattern through every chain, and a four-state simulation checks that no
control output is unknown after reset.

11.1 Test Protocol
==================

A pattern is loaded and unloaded in shift cycles and applied in one or
more capture cycles, all at the tester's period of 50 ns (20 MHz).
``scan_mode`` is set to 1 before the first shift cycle and returns to 0
only after the last unload, so it never changes within a pattern. The table
gives what each test pin does in the two kinds of cycle.

=================================  ===================================  ===================================
Pin                                Shift cycle                          Capture cycle
=================================  ===================================  ===================================
``scan_mode``                      1                                    1
``scan_en``                        1                                    0
``clk_core``                       one pulse                            one pulse, or low when ``clk_reg``
                                                                        captures
``clk_reg``                        one pulse, at the same tester time   one pulse, or low when ``clk_core``
                                   as ``clk_core``                      captures
``rst_core_n``, ``rst_reg_n``      held at 1                            held at 1
``scan_in[8:0]``                   chain data, 10 ns after the edge     not used
                                   at most
``scan_out[8:0]``                  chain data, valid 10 ns before the   not used
                                   next edge
=================================  ===================================  ===================================

``scan_en`` changes while both clocks are low, and must settle at every
scan flop and clock gate within one tester period less its 10 ns input
delay. In scan mode every asynchronous clear follows its reset pin, so the
reset pins are held inactive through shift and capture. The capture
registers at the SRAM outputs load the deselected macros' held outputs in
a capture cycle, which a pattern must treat as unknown.

A capture cycle pulses one clock domain, ``clk_core`` or ``clk_reg``,
never both. The two pins have separate sources at the chip, and the
``clk_reg`` tree (about 0.7 ns of insertion at ss) is far shorter than the
``clk_core`` tree (about 5 ns). A capture of both domains at one tester
edge would need several ns of hold delay on every crossing path and a skew
budget between the two pins that the chip cannot give. With one domain a
cycle, the flops that launch a crossing hold still whenever the flops that
capture it are clocked, so the crossings keep their 12.5 ns bound and their
hold exception in capture, as in function. A pattern that tests both
domains captures them in two cycles.

11.2 Test Timing
================

The block is signed off in three modes. The shift and capture modes both
run the two clocks at the tester's 50 ns, keep the functional budgets of
the streams and the register port, and give the scan ports a fifth of the
period (10 ns). ``scan_mode`` is held at 1 by case analysis in both,
because it changes only on entering and leaving test.

==========  ============  ===========  ===========  =============  =============================================
Mode        ``clk_core``  ``clk_reg``  ``scan_en``  ``scan_mode``  What it times
==========  ============  ===========  ===========  =============  =============================================
func        12.5 ns       40 ns        0            0              every functional path and port
shift       50 ns         50 ns        1            1              the chains, at the tester's period
capture     50 ns         50 ns        free         1              the capture paths, the chains and the scan
                                                                   enable together
==========  ============  ===========  ===========  =============  =============================================

In the capture mode ``scan_en`` has input delays on both clocks, so its
paths to the SCE pins of every scan flop and of the seven register clock
gates are timed for setup and hold at every corner within one period less
its input delay. The input delay on one clock also reaches the other
domain's flops. Those pairs count the same tester edge twice, so they are
bound by one period of the mode in place of the 12.5 ns crossing bound. No
multicycle path is used.

The layout flow leaves both test controls free at the functional periods,
with a fifth of the core period (2.0 ns) as their input delay. It builds
and sizes the ``scan_en`` tree for 10 ns, a quarter of the capture mode's
40 ns, so a tree that closes in the flow closes in capture, and its hold
repair sees the shift paths.

----------------------
12 Timing Budget
----------------------

Setup is checked at ss, 1.60 V, 100 C, and hold at ss and at ff, both with
5% OCV. The setup uncertainty is 0.35 ns and the hold uncertainty 50 ps. The
functional mode has ``clk_core`` at 12.5 ns and ``clk_reg`` at 40 ns, and
the shift and capture modes have both at 50 ns (section 11.2). The 100 MHz
grade, mode ``func100``, has ``clk_core`` at 10 ns with the same port
budgets in ns, and the crossings and reset pins bound by one core period,
10 ns. The layout is built for the grade, so the 80 MHz mode has 2.5 ns
more on every path of the core clock. The paths that set the architecture
are listed below at 80 MHz, with about 8 ns of logic a stage at ss.

===============================  ====================  ===============================================
Path                             Budget                Arrangement
===============================  ====================  ===============================================
Lane phase recurrence            12.5 ns               24-bit prefix adder and 2:1 mux between
                                                       registers, reload registered in the lane
Reload decision to lanes         12.5 ns a stage       sequencer register, then one register a lane
Broadcast snapshot word          12.5 ns a stage       capture register at the SRAM, broadcast
                                                       register at the lane region, lane input
Multiply and accumulate          12.5 ns a stage       product registered before the accumulator
SRAM read to capture             6.25 ns less 0.58 ns  capture register at ``dout0`` (estimate)
Stave input                      12.5 - 4.5 ns         input register next to the west pins
``stave_tready``                 12.5 - 4.5 ns         driven from a register
Beam outputs, ``beam_tready``    12.5 - 5.5 ns         output registers next to the south pins,
                                                       enabled by ``beam_tready``
Register port                    40 - 20 ns            ``clk_reg`` registers next to the north pins
===============================  ====================  ===============================================

The broadcast word and the reload decision fan out to every lane along the
lane region, so each gets a register stage of its own. The SRAM figures rest on the typical-only model and are
estimates.

----------------------
13 ECO Provision
----------------------

The one planned functional ECO swaps the priority between a ping start and a
zone crossing in the preparation step of section 5.3, so that a collision
loads ``ZONE_CURV[0]``. It is about 40 gates and one flop on the recurrence.
The base layout is prepared for it as listed.

* Placement density stays below 60% around the focus sequencer.
* The staging and curvature load paths keep at least 1 ns of setup slack.
* Spare cells and their tie cells stand in the base (section 13.1), so that
  the ECO is a change of metal alone (section 13.3).
* A new flop takes a spare flop of the ECO group, which already has a leaf
  of the ungated ``clk_core`` tree and a place in a scan chain.

The clock tree, the SRAMs and the pins stay frozen, and at most 300 cells are
added or moved. The metal-only ECO of release 1.2 adds and moves none. The
ECO revision is proved equivalent to the patched RTL, and the base
revision's cycle trace stays unchanged. Release 3.0 fixes a fault of the
register port and so starts a new recorded trace: against release 2.1's it
differs only in the ``ID`` reads and, in the ``job_reset`` run, in one more
``clk_reg`` edge of ``reg_ack`` high during a core reset (run trace-23).
Release 3.1's fix of the stave ingress leaves every recorded trace
unchanged (run trace-31), and the stress run, which now also drives the
case that the fix concerns, was recorded anew (run trace-32). Both
revisions are signed off against the same limits.

The provision is measured on the routed base at ss, with extracted wires and
the 5% derates, by ``make eco-provision``, which fails when a figure misses.
The staging registers are the copies that the preparation step makes for
the curvature choice and the start value engine (``crossing_seen``,
``ping_seen``, ``curv_first_work``, ``curv_current_work``,
``curv_above_work``, ``spacing_work`` and ``carrier_work``), and the
curvature load register is ``multiplier_x``. The slack figure is the worst
setup slack of any path that ends at one of them. The copy of
``BEAM_START`` (``beam_u_base``) is reported but not held to the limit,
because it is also the engine's running beam start, and its worst path is
the u adder, which the ECO does not change.

The density window is the bounding box of those registers, grown by 20 um
on every side and clipped to the core. Its density is the area of the cells
inside it, taps included and fillers left out, over the area of the rows
inside it. A clock leaf is a clock buffer whose output drives register clock
pins only, and it has spare fanout when it drives fewer than 16 sinks, the
tree's leaf cluster size. The check takes the leaf with spare fanout that
is nearest to ``ping_seen`` and ``crossing_seen`` among the leaves of the
registers above, and that leaf must lie inside the window. The spare flops'
scan links are covered by the scan shift simulation of section 11.

The figures of the routed bases of the three releases are given below.

============================  ========================  ============================  ==============================  ==============================
Item                          Requirement               Release 1.0, run full-4       Release 1.1, run full-5         Release 1.2, run full-8
============================  ========================  ============================  ==============================  ==============================
Density window                registers grown by 20 um  x 3,315.0 to 3,600.6 um,      x 2,767.6 to 3,072.1 um,        x 3,112.6 to 3,371.6 um,
                                                        y 698.1 to 857.8 um           y 744.3 to 936.6 um             y 714.4 to 895.8 um
Placement density             below 60%                 45.7%                         50.1%                           59.1%, with the ECO group
Setup slack, held registers   at least 1 ns             2.23 ns, from ``state`` to    2.95 ns, from ``zone`` to       2.57 ns, from ``zone`` to
                                                        ``multiplier_x``              ``crossing_seen``               ``crossing_seen``
Setup slack, ``beam_u_base``  reported only             0.76 ns, from                 1.18 ns, from ``beam_u``        0.72 ns, from ``beam_u``
                                                        ``spacing_work`` through the  through the u adder             through the u adder
                                                        u adder
Clock leaf                    fewer than 16 sinks,      ``clkbuf_leaf_5_clk_core``,   ``clkbuf_leaf_203_clk_core``,   ``clkbuf_leaf_262_clk_core``,
                              in the window             11 sinks, 26.9 um from        5 sinks, 19.1 um from           6 sinks, 13.4 um from
                                                        ``ping_seen`` and             ``ping_seen`` and               ``ping_seen`` and
                                                        ``crossing_seen``             ``crossing_seen``               ``crossing_seen``
============================  ========================  ============================  ==============================  ==============================

Release 2.0 holds the provision in the 100 MHz mode, ``func100``, and
``make eco-provision`` times it there. At 10 ns the decision into
``crossing_seen`` kept only 0.67 ns (run l1), so the sequencer now registers
the next count, the zone above and the preparation step one cycle ahead
(section 5.3). The table gives the routed bases of releases 2.0 and 2.1.

============================  ========================  ================================  ================================
Item                          Requirement               Release 2.0, run full-11          Release 2.1, run full-12
============================  ========================  ================================  ================================
Density window                registers grown by 20 um  x 3,234.0 to 3,513.2 um,          x 3,031.2 to 3,338.4 um,
                                                        y 736.2 to 904.0 um               y 703.5 to 914.9 um
Placement density             below 60%                 58.7%, with the ECO group         53.1%, with the ECO group
Setup slack, held registers   at least 1 ns, 10 ns      2.52 ns, into ``crossing_seen``   2.84 ns, into ``crossing_seen``
Setup slack, ``beam_u_base``  reported only             0.71 ns, from ``beam_u``          1.02 ns, from ``beam_u``
Clock leaf                    fewer than 16 sinks,      ``clkbuf_leaf_246_clk_core``,     ``clkslot_18_leaf_16``,
                              in the window             6 sinks, 26.9 um from             10 sinks, 101.8 um from
                                                        ``ping_seen`` and                 ``ping_seen`` and
                                                        ``crossing_seen``                 ``crossing_seen``
============================  ========================  ================================  ================================

The ECO group takes about 2,500 um2 of the window. In release 2.0 this left
the density close to its limit; release 2.1's placement leaves it at 53.1%. With spares in place a metal-only ECO needs no room in
the window, and the limit is kept for a later ECO that adds cells.

13.1 Spare Cells
================

The base holds 587 spare cells in eleven groups, and 83 tie cells that drive
their inputs. They are placed after global placement, legalized with the
other cells, and then held in place (status FIRM), so that no later stage
moves, sizes or removes them. The spare gates and the tie cells also carry
the do-not-touch mark, so that repair leaves them alone. The spare flops do
not carry it, because the mark would stop the tree builder from clocking
them.

The ECO group is sized on the focus sequencer patch as synthesis maps it
onto the group's kinds at 10 ns. On the sequencer of release 2.0, whose
zone select is one-hot, that takes 136 gates (59 ``nand2``, 23 ``a22o``,
22 ``and2_4``, 20 ``a221oi``, 5 ``and3_4``, 5 ``buf_4``, one inverter and
one ``o22ai``). Each logic kind has 1.5 times its count, rounded up, and the
kinds that the mapping used little or not at all (``o22ai``, ``o2bb2ai``
and the inverter) are kept in small numbers, so that the mapping keeps the
same kinds. Releases 1.2 and 1.3 sized the group on the release 1.1 patch
(102 gates, mostly ``a22o`` and ``a221oi``), and that group ran out of
``and2_4`` and then of ``nand2`` at 10 ns (run speed-1). The gates have
drive 2 where the patch had drive 1, because a spare stands farther from
its loads than a placed gate. With drive 1 the outputs of the AND-OR-INVERT
gates reached 1.1 ns of slew at ss against the limit of 0.75 ns in a
trial. There are 41 buffers (``buf_4`` and ``buf_8``) for the select loads
and for long wires, delay cells for hold fixes, and three scan flops, one
of them with a reset. The islands hold a general mix for a small patch
anywhere along the strip. The kinds are listed below without the
``sky130_fd_sc_hd__`` prefix.

==================  ===========  ===========
Kind                ECO group    Each island
==================  ===========  ===========
``a221oi_2``        30
``a22o_2``          35
``o22ai_2``         2
``o2bb2ai_2``       4
``a21oi_1``                      3
``o21ai_1``                      3
``and2_4``          33
``and3_4``          8
``nand2_2``         89
``nand2_1``                      5
``nor2_1``                       4
``xor2_1``                       3
``mux2_1``                       3
``inv_2``           6            5
``buf_4``           30           3
``buf_8``           11
``dlygate4sd3_1``   6            2
``sdfxtp_1``        2            1
``sdfrtp_1``        1            1
Spares              257          33
Tie cells           33           5
==================  ===========  ===========

Each group stands at quantiles of the x and y places of its anchor cells,
taken separately. The ECO group stands at the median of the curvature
staging registers and ``multiplier_x``, which the patch's gates feed, inside
the density window above. The channelizer and the lane region are the
longest units, so each gets two islands, at the 25% and 75% quantiles of
the channelizer's x and of the lanes' y. The table gives the groups, with
their area including the tie cells.

======================  ==========================================  ==========  ============  ==========
Group                   Anchor cells                                x, y        Cells, ties   Area um2
======================  ==========================================  ==========  ============  ==========
``eco``                 ``multiplier_x`` and ``curv_*_work`` of     50%, 50%    257, 33       2,502  
                        ``u_focus_sequencer``
``ingress``             ``u_stave_ingress``                         50%, 50%    33, 5         261.5
``channelizer_west``    ``u_channelizer``                           25%, 50%    33, 5         261.5
``channelizer_east``    ``u_channelizer``                           75%, 50%    33, 5         261.5
``snapshot``            ``u_snapshot_buffer``                       50%, 50%    33, 5         261.5
``sequencer``           ``u_focus_sequencer``                       50%, 25%    33, 5         261.5
``lanes_south``         ``u_rotation_array``                        50%, 25%    33, 5         261.5
``lanes_north``         ``u_rotation_array``                        50%, 75%    33, 5         261.5
``beam``                ``u_beam_buffer``                           50%, 50%    33, 5         261.5
``recombiner``          ``u_recombiner``                            50%, 50%    33, 5         261.5
``registers``           ``u_register_file``                         50%, 50%    33, 5         261.5
All                                                                             587, 83       5,117
======================  ==========================================  ==========  ============  ==========

A group is laid out in a square around its anchor point, on every other row
and a cell's width apart, so that the legalizer moves the spares and their
neighbours little. The kinds are taken in turn, so every kind is spread
over the square.

A tie cell (``conb_1``) leads every eight spares of a group. Every input of
the spare gates that follow it is tied to its LO output, and their outputs
are left open. A spare flop has D tied low and RESET_B tied high, so that a
scan shift passes through it.

The CLK pin of every spare flop is joined to the ``clk_core`` root net, so
the tree builder gives it a leaf of the ungated ``clk_core`` tree with no
clock gate before it. A flop that an ECO takes is then clocked at every core
edge, like the focus sequencer's own registers (section 8). The scan
stitching of section 11 joins the 23 spare flops to the ``clk_core`` chains
by place, as it does every other flop. The chain lengths before and after
are given below.

========  ============  ===========  ===========  ===========
Chain     Clock         Release 1.1  Release 1.2  Release 2.0
========  ============  ===========  ===========  ===========
0 to 4    ``clk_core``  718 each     721 each     726 each
5         ``clk_core``  719          721          726
6         ``clk_core``  718          721          727
7         ``clk_core``  715          718          720
8         ``clk_reg``   87           87           87
========  ============  ===========  ===========  ===========

Release 2.0 adds 38 flops in the focus sequencer (section 5.3).

13.2 Revision Field
===================

Bits 7:0 of the ``ID`` register hold the revision, 0x03 in the base and
0x04 in the ECO revision from release 3.0 on (0x01 and 0x02 up to release
2.1). Each bit is driven by a tie cell of its own
(``sky130_fd_sc_hd__conb_1`` in ``revision_tie``), and the register file's
``REVISION`` parameter selects the HI or LO output for the bit's net. The
ECO revision's RTL patch sets the parameter to 0x04. The eight tie cells
are placed in one row beside the register file's read data registers, and
they are held in place and marked do-not-touch like the spares. The table
gives the tie output that each bit's net takes.

==========  ===========  ===========
Bits        Base (0x03)  ECO (0x04)
==========  ===========  ===========
0, 1        HI           LO
2           LO           HI
3 to 7      LO           LO
==========  ===========  ===========

The ECO revision moves the nets of bits 0 to 2 to the other output of
their tie cells, which is a change of metal alone.

13.3 Metal-only ECO
===================

The ECO revision is made from the routed base in the steps below.

1. The patched RTL is synthesized a second time, with the combinational
   cells limited to the ECO group's kinds.
2. Every new gate of the patch takes the nearest free spare of its kind in
   the ECO group, an island's only where the group has none left. The
   gates next to the changed registers (``multiplier_x[23:0]``) go first,
   each at the mean place of its registers, and every other gate at the
   mean place of the spares and registers that it drives, so that a chain
   of gates stays short.
3. Gates that the patch leaves without a load stay in place. Their inputs
   move to the nearest spare tie net, so that they neither float nor load
   ``ping_seen``, ``crossing_seen`` and ``curv_*_work``.
4. The revision field's nets move as in section 13.2.
5. A net with more than six new loads gets a spare buffer for each share
   of twelve, nearest the share. After the global route, each net that
   misses 0.65 ns of slew gets the free spare buffer nearest its driver.
   No buffer can be added.
6. Only the nets whose pins changed are rerouted, on met1 to met4. An
   antenna fault is mended on the global routes and in the detailed route
   by a bridge or a route on other layers, never with a diode, because a
   diode would be a new cell.

No cell is added, removed, moved or resized, and the fill is unchanged. The
stage stops on any change of the base layers. The ECO's sign-off
configuration freezes the base layers, the ports, pins, pin order, outline
and clock tree, and lists the metal layers that stay unchanged (met5 and
via4 at least). Its goals are no cell added, no cell moved, and at most 300
for their sum. The ECO revision's port trace may differ from the base's
only in snapshot 9 of the ``zones`` run and in ``ID`` reads.

The table gives the figures of the ECO revision of release 1.2, from run
full-8. The held-net route, which would keep met4 and via3, did not converge
in two trials (runs trial-held-1 and trial-held-2) and is not used.

================================  ===================  ===============================
Item                              Goal                 Release 1.2
================================  ===================  ===============================
Spares taken for the patch                             102
Spare buffers for slew and load                        26
Gates left dead on tie nets                            97
Tie outputs moved                                      2
Nets rerouted                                          412
Nets rerouted for antennas                             1, on other layers, no diode
Cells added                       0                    0
Cells moved                       0                    0
Metal layers kept                 met5, via4 at least  met5, via4
Masks changed                                          li1, mcon, met1, via, met2,
                                                       via2, met3, via3, met4
================================  ===================  ===============================

--------------------
14 Verification
--------------------

A bit-exact Python model of section 3 and of the schedules that are visible
at the ports comes before the RTL. It writes the stimulus and the expected
beam words into ``tests/cases/``, and it checks the focusing phase law of a
point target against the physics rather than against the RTL. The
self-checking SystemVerilog testbench reads the vectors and checks every
port. It was written from this specification and the interface
specification in a work step separate from the RTL's, and it states its
checks in the terms of these two documents.

The bench runs are listed below. Together they take under 40 s.

====================  ==================================================================
Run                   Stimulus
====================  ==================================================================
``workload``          rated input for several snapshots, the activity for power
``saturate``          input as fast as ``stave_tready`` allows, prints
                      ``FIGURE snapshot_cycles N``
``burst``             32 staves back to back every 400 cycles
``registers``         register accesses and writes in mid-snapshot
``zones``             zone crossings, ping starts and their collision, through the
                      next zone boundary
``backpressure``      ``beam_tready`` held low in mid-snapshot
``order``             stave order errors at several positions
``core_reset``        ``rst_core_n`` alone in mid-traffic and during a register
                      access, then an access in the first cycle after it ends
``reg_reset``         ``rst_reg_n`` alone likewise
``scan_mode``         ``scan_mode`` high over one instant in each of frames 4 to 7,
                      one instant every 1,000 cycles, while no job, pass or
                      output runs, so that those samples are not stored
``job_reset``         ``rst_core_n`` during a channelizer job, the beam output and a
                      read whose acknowledge is crossing, then traffic from the
                      reset state
====================  ==================================================================

A run is told the revision by ``+revision=base`` or ``+revision=eco``, and
then expects that revision's ``ID`` value and, in the ``zones`` run, its
beams.

A run passes only when its last line is ``BENCH PASS``. Every fault of a
check prints a line that starts with ``BENCH FAIL``, and the last line then
gives the number of errors and how many of them came from the SRAM model.
The SRAM model's clock rule reports its breaks to the testbench, which
counts each as one of its own errors, because a model error alone does not
end a four-state run and stops a Verilator run before the verdict. The run
stops after five errors.

The sign-off bench runs the default ``LANES``. Separate RTL runs at
``LANES`` = 3 and 6 in CI cover a last pass with idle lanes. The review
findings on this specification and the tests that cover them are kept in
the Sabha-BF Design Review Record.
