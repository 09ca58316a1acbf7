.. ==========================================================================
.. interface.rst : Sabha-BF ports, streams, registers and resets
.. ==========================================================================

=====================================
Sabha-BF Interface Specification
=====================================

--------------
1 Interfaces
--------------

Sabha-BF receives stave samples on an AXI4-Stream slave on its west edge and
sends pencil beams on an AXI4-Stream master at the east end of its south
edge. Both streams are synchronous to ``clk_core``. A request and acknowledge
register port on the north edge, synchronous to ``clk_reg``, loads the beam
spacing, the range zones and the fan grouping. The arithmetic behind the
output words is given in the Sabha-BF Receive Beamformer Specification,
section 3.

The top module is ``sabha_bf`` with the parameter ``LANES`` (3 to 6,
default 3). No other top-level port starts with ``stave_``, ``beam_`` or
``reg_``.

---------
2 Ports
---------

2.1 Clocks and Resets
=====================

The block has two clocks and a reset for each.

==============  ====  =====  ===========================================================
Port            Dir   Width  Description
==============  ====  =====  ===========================================================
``clk_core``    in    1      core clock, 80 MHz, or 100 MHz in the 100 MHz grade
``rst_core_n``  in    1      core reset, active low, asserted asynchronously
``clk_reg``     in    1      register clock, 25 MHz, asynchronous to ``clk_core``
``rst_reg_n``   in    1      register port reset, active low, asserted asynchronously
==============  ====  =====  ===========================================================

The core does not need ``clk_reg``. ``clk_reg`` may be stopped while
``rst_reg_n`` is asserted or the port is idle.

2.2 Stave Stream
================

The stave stream is on the west edge and is sampled on ``clk_core``. Its
budget outside the block is 4.5 ns in both directions.

==================  ====  =====  ======================================================
Port                Dir   Width  Description
==================  ====  =====  ======================================================
``stave_tvalid``    in    1      word valid
``stave_tready``    out   1      word accepted, driven from a register
``stave_tdata``     in    32     I in bits 11:0, Q in bits 27:16, signed, others ignored
``stave_tuser``     in    5      stave index, 0 to 31
==================  ====  =====  ======================================================

2.3 Beam Stream
===============

The beam stream is on the south edge, east end, and is synchronous to
``clk_core``. Its budget outside the block is 5.5 ns in both directions.

================  ====  =====  ========================================================
Port              Dir   Width  Description
================  ====  =====  ========================================================
``beam_tvalid``   out   1      word valid
``beam_tready``   in    1      word accepted
``beam_tdata``    out   32     I in bits 15:0, Q in bits 31:16, signed
``beam_tuser``    out   7      ``fan * 32 + beam``
``beam_tlast``    out   1      last word of a snapshot (``beam_tuser`` = 127)
================  ====  =====  ========================================================

2.4 Register Port
=================

The register port is on the north edge and is synchronous to ``clk_reg``.
Its budget outside the block is 20 ns in both directions.

===============  ====  =====  ==========================================
Port             Dir   Width  Description
===============  ====  =====  ==========================================
``reg_req``      in    1      request level
``reg_we``       in    1      1 for a write, 0 for a read
``reg_addr``     in    16     word address
``reg_wdata``    in    32     write data
``reg_ack``      out   1      acknowledge level
``reg_rdata``    out   32     read data, valid while ``reg_ack`` is high
===============  ====  =====  ==========================================

2.5 Test
========

The test ports are on the north edge. In functional operation ``scan_en``
and ``scan_mode`` must be held at 0.

While ``scan_mode`` is high, ``scan_en`` is low and both reset pins are
high, the block runs as in functional operation except that no SRAM is read
or written. A stave sample that arrives in that time is lost, and its slot
in the history keeps the sample written four frames earlier, so the
snapshots that read that slot differ from those of functional operation.

===============  ====  =====  ========================================================
Port             Dir   Width  Description
===============  ====  =====  ========================================================
``scan_en``      in    1      shift enable, opens every clock gate
``scan_mode``    in    1      bypasses the reset synchronizers, holds SRAMs deselected
``scan_in``      in    9      chains 0 to 7 on ``clk_core``, chain 8 on ``clk_reg``
``scan_out``     out   9      chain outputs, 0 before scan stitching
===============  ====  =====  ========================================================

-------------------
3 Stave Stream
-------------------

A word is transferred at a rising edge of ``clk_core`` at which both
``stave_tvalid`` and ``stave_tready`` are high. The front end holds
``stave_tdata`` and ``stave_tuser`` while ``stave_tvalid`` is high and
``stave_tready`` is low. ``stave_tready`` does not depend on
``stave_tvalid`` in the same cycle. The stream has no ``tlast``.

The staves of one sampling instant are sent in order, stave 0 to stave 31,
and the instants follow each other. The rated input is one word every 12.5
clk_core cycles on average, which is 6.4 MS/s (200 kS/s a stave) at 80 MHz
and 8 MS/s (250 kS/s a stave) in the 100 MHz grade. Words may also come in
bursts of one a cycle. At the rated average with ``beam_tready`` high,
``stave_tready`` stays high after reset, even when the 32 words of each
instant come at any times within its own 400-cycle slot, and falls only
while zero words are inserted after an order error. This holds for one
instant a slot. An order error after which a second stave 0 is accepted
within the same slot starts an extra instant, and the input may then be
throttled. Faster input is throttled through ``stave_tready`` and is never
dropped.

3.1 Order Check
===============

The ingress keeps an expected stave index ``e``, which is 0 after reset.

* A word whose ``stave_tuser`` equals ``e`` is accepted, and ``e`` advances
  modulo 32.
* A word whose ``stave_tuser`` differs from ``e``, while the ingress is not
  discarding, is an order error. ``STATUS.ORDER_ERROR`` is set and the word
  is dropped.
* If ``e`` was not 0 at the error, zero words (I = Q = 0) are inserted for
  staves ``e`` to 31, so that every stave receives the same number of
  samples. ``stave_tready`` is low while they are inserted.
* The ingress then discards words, with ``stave_tready`` high while the
  FIFO has room, until a word with ``stave_tuser`` = 0, which is accepted.
* After a core reset the ingress discards until ``stave_tuser`` = 0, without
  an error and without inserted words.

A word transferred at the edge after the one that breaks the order waits in
the ingress while the zero words are inserted. It is handled, and counted
if dropped, once the insertion ends. If it is a stave 0 and the zero words
have filled the FIFO, it waits with ``stave_tready`` low until the FIFO has
room, so the zero words and the stave 0 are all kept, in order. A dropped
word reaches ``DISCARD_COUNT``, and an order error or a stall cycle reaches
``STATUS``, within two clk_core edges after the word's transfer or the end
of the cycle, except for such a waiting word.

Every dropped word is counted in ``DISCARD_COUNT``, and inserted zero words
are not. For example, when stave 13 is missing and stave 14 arrives, the
word of stave 14 is dropped, 19 zero words are inserted for staves 13 to 31,
and the words of staves 15 to 31 are discarded, so ``DISCARD_COUNT`` grows by
18. If the word that breaks the order is itself a stave 0, it is dropped as
well, so the whole next instant is discarded and the staves stay aligned.
``STATUS.INPUT_STALL`` is set in every cycle with ``stave_tvalid`` high
and ``stave_tready`` low, counted from the cycle after ``stave_tready``
first rises following a core reset. A word held valid across the reset
release is therefore not a stall.

---------------
4 Beam Stream
---------------

A word is transferred at a rising edge of ``clk_core`` at which both
``beam_tvalid`` and ``beam_tready`` are high. Once ``beam_tvalid`` is high,
it stays high and ``beam_tdata``, ``beam_tuser`` and ``beam_tlast`` stay
unchanged until the transfer, unless a core reset is asserted.
``beam_tvalid`` does not wait for ``beam_tready``.

Every snapshot gives 128 words, fan outer and beam inner, so ``beam_tuser``
runs from 0 to 127 and ``beam_tlast`` marks the last. Snapshots leave in the
order of their input. ``beam_tready`` may be held low for any time. The
block then stops in turn the recombiner, the rotation array and the
channelizer, and finally lowers ``stave_tready``, and no word is lost inside
the block.

----------------------
5 Register Port
----------------------

The register port uses a four-phase level handshake. One access runs as
follows.

1. The master drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``, with ``reg_ack`` low.
2. The block captures the three fields at the first ``clk_reg`` edge at
   which ``reg_req`` is high and the port is idle. The master may change
   them after that edge.
3. The access is performed once in ``clk_core``, and ``reg_ack`` rises. For
   a read, ``reg_rdata`` holds the value from the rise of ``reg_ack`` until
   the next access is acknowledged. After a write its value is not
   specified.
4. The master lowers ``reg_req`` while ``reg_ack`` is high.
5. ``reg_ack`` falls, and the port is idle. The next request may be raised
   once ``reg_ack`` is low.

The latency is given below in ``clk_reg`` rising edges, with ``clk_reg``
at 40 ns and ``clk_core`` at the period of each grade. The range covers the
phase between the clocks and the two synchronizers.

=====================================  =======================  ==============  ==============
From                                   To                       ``clk_core``    ``clk_core``
                                                                12.5 ns         10 ns
=====================================  =======================  ==============  ==============
Edge that captures the request         ``reg_ack`` high         3 to 5 edges    3 to 4 edges
Edge that first sees ``reg_req`` low   ``reg_ack`` low          3 to 5 edges    3 to 4 edges
=====================================  =======================  ==============  ==============

The 10 ns figures follow from the port's structure. The request level
passes a two-stage synchronizer on ``clk_core``, and the register file
performs the access and changes its acknowledge level at the next
``clk_core`` edge. That takes two to three core periods after the request
level changes, which is at most 30 ns at 10 ns. The acknowledge level
therefore reaches the two-stage synchronizer on ``clk_reg`` before the
first ``clk_reg`` edge after the capture, and ``reg_ack`` changes at the
third edge. The fourth edge covers crossing wires up to the one core period
that the constraints allow each of them. A fall follows the same path.

A master that lowers ``reg_req`` before ``reg_ack`` has still made its
request, because the fields are captured at step 2. The access is performed,
and ``reg_ack`` then rises and falls without waiting. Its fall is counted in
the table from the first clk_reg edge after ``reg_ack`` rises. A master that
lowered ``reg_req`` early raises its next request only after ``reg_ack`` has
risen and fallen.

``reg_ack`` falls no earlier than the second ``clk_reg`` edge after the edge
that first sees ``reg_req`` low. In normal operation the table's lower bound
of three edges already holds, so this rule acts only after a core reset
that drops the core's acknowledge and then performs the access once more
(section 7). That repeated acknowledge ends at most two crossing wires and
four core periods after the request level falls: one core period of wire to
the core, two synchronizer stages and one more edge where the first stage
resolves late, the register file's acknowledge edge, and one core period of
wire back. At 12.5 ns this is 75 ns, and at 10 ns it is 60 ns, both less
than two ``clk_reg`` periods (80 ns). The acknowledge synchronizer has
therefore sampled only the end of the repeated access by the time
``reg_ack`` is low, and the port is idle at once. Release 2.1 (``ID`` bits
7:0 of 0x01 or 0x02, section 6) lacks this rule, and its master must raise
a new request no earlier than the edge after the one at which it first
samples ``reg_ack`` low.

-------------------
6 Register Map
-------------------

``reg_addr`` is a word address. Read values are zero-extended, and writes to
bits above a field are ignored. Addresses not listed read 0 and ignore
writes, and their accesses are still acknowledged. Writes to read-only
registers are ignored. The registers are in the ``clk_core`` domain and are
reset by ``rst_core_n``. The last column gives the moment from which a
written value takes effect.

==============  =====================  ======  ======  ===========  =======================
Address         Name                   Bits    Access  Reset        Takes effect
==============  =====================  ======  ======  ===========  =======================
0x0000          ``ID``                 31:0    RO      see below
0x0001          ``STATUS``             1:0     RW1C    0            at the access
0x0002          ``DISCARD_COUNT``      15:0    RO      0
0x0003          ``RANGE``              19:0    RO      0
0x0004          ``BEAM_START``         23:0    RW      0xFC0000     next preparation step
0x0005          ``BEAM_SPACING``       23:0    RW      0x004000     next preparation step
0x0006          ``CARRIER``            7:0     RW      0x20         next preparation step
0x0007          ``FAN_MAP0``           31:0    RW      0x76543210   next recombiner copy
0x0008          ``FAN_MAP1``           31:0    RW      0xFEDCBA98   next recombiner copy
0x0009          ``ZONE_COUNT``         4:0     RW      1            next preparation step
0x000A          ``PING``               0       W, R    0            next preparation step
0x0010 + k      ``ZONE_BOUNDARY[k]``   15:0    RW      0            next preparation step
0x0020 + k      ``ZONE_CURV[k]``       23:0    RW      0            next preparation step
==============  =====================  ======  ======  ===========  =======================

The fields are defined as follows.

* ``ID`` bits 31:16 read 0x5AB0, bits 15:8 ``LANES`` and bits 7:0 the
  revision, as listed below. At the default three lanes the base of
  release 3.1 reads 0x5AB00303 and its ECO revision 0x5AB00304, so software
  tells the revisions apart by bits 7:0.
* ``STATUS`` bit 0 is ``ORDER_ERROR`` and bit 1 is ``INPUT_STALL``. Each is
  set by its event and cleared by writing 1.
* ``DISCARD_COUNT`` counts dropped stave words and saturates at 65,535.
* ``RANGE`` holds the snapshot count in bits 15:0 and the zone in bits 19:16,
  as left by the last preparation step.
* ``BEAM_START``, ``BEAM_SPACING`` and ``ZONE_CURV[k]`` are signed 24-bit
  phases, with one turn as 2^24, taken at the frequency of one subband
  spacing (section 6.1). With the reset values, beam 16 is at broadside and
  the 32 beams are spaced evenly about it.
* ``CARRIER`` is the carrier frequency in units of the subband spacing,
  unsigned. The reset value 32 is 400 kHz at 200 kS/s a stave.
* Nibble ``4 f' + i`` of ``FAN_MAP0`` (fans 0 and 1) or ``FAN_MAP1`` (fans 2
  and 3), with ``f'`` = fan mod 2, is the subband of slot ``i`` of the fan.
  The reset values give fan ``f`` the subbands ``4f`` to ``4f + 3``.
* ``ZONE_COUNT`` reads back the five bits written. The value 0 acts as 1,
  and 17 to 31 act as 16.
* Any write to ``PING`` sets the ping pending bit, whatever the data. A read
  returns the pending bit in bit 0.
* ``ZONE_BOUNDARY[k]``, for ``k`` = 0 to 15, is the snapshot count at which
  zone ``k`` starts, or one preparation step after zone ``k`` - 1 starts if
  that is later. Entry 0 is not used by the logic but is readable.

The revision values are the following. Parts of release 2.1 need the
master's wait of section 5.

=========  ============  ==================  ======================================
Bits 7:0   Release       Revision            Master's wait after ``reg_ack`` falls
=========  ============  ==================  ======================================
0x01       2.1           base                one ``clk_reg`` edge
0x02       2.1           ECO                 one ``clk_reg`` edge
0x03       3.0, 3.1      base                none
0x04       3.0, 3.1      ECO                 none
=========  ============  ==================  ======================================

The preparation step, and how it uses the zone registers and ``PING``, is
given in the Sabha-BF Receive Beamformer Specification, section 5.3. It
runs once a snapshot, before the snapshot's first beam.

6.1 Units and the Stave Rate
============================

The block counts samples and snapshots and is never told the stave rate
``fs``, which the front end sets. It can be up to 200 kS/s at 80 MHz and up
to 250 kS/s in the 100 MHz grade, where a snapshot takes 6,400 ``clk_core``
cycles in both cases. Each stave is split by a 16-point FFT, so the subband
spacing is ``fs / 16``, and a snapshot holds 16 samples of every stave, so
it lasts ``16 / fs``. Every unit below therefore follows the stave rate.

* ``CARRIER`` counts in ``fs / 16``, and subband ``s`` is centred at
  ``g(s) fs / 16`` with ``g(s)`` = ``CARRIER`` + ``off(s)`` (Sabha-BF
  Receive Beamformer Specification, section 3.5).
* ``ZONE_BOUNDARY[k]`` and the count in ``RANGE`` count snapshots of
  ``16 / fs`` since the last ping start.
* ``u`` = ``BEAM_START`` + ``b`` ``BEAM_SPACING`` is the phase step between
  neighbouring staves for beam ``b``, and ``ZONE_CURV[k]`` is the second
  difference of the focusing phase, both at the frequency ``fs / 16``.
  For a stave pitch ``d`` and a sound speed ``c``, a beam at angle ``a``
  from broadside needs ``u = 2^24 (fs / 16) d sin(a) / c``, and a focus at
  range ``R`` needs ``ZONE_CURV[k] = 2^24 (fs / 16) d^2 / (R c)``.

The table gives the units at the two highest stave rates.

====================================  =====================  =====================
Quantity                              200 kS/s               250 kS/s
====================================  =====================  =====================
``CARRIER`` unit, ``fs / 16``         12.5 kHz               15.625 kHz
Carriers for ``CARRIER`` 8 to 255     100 to 3,187.5 kHz     125 to 3,984.375 kHz
``CARRIER`` for 400 kHz               32                     none, 25 is 390.625
                                                             and 26 is 406.25 kHz
Snapshot, ``16 / fs``                 80 us                  64 us
Longest ``ZONE_BOUNDARY`` (65,535)    5.243 s                4.194 s
Phases for one angle or range         from the formulas      1.25 times the
                                                             200 kS/s values
====================================  =====================  =====================

A carrier can be set exactly only when it is a whole multiple of
``fs / 16`` and ``CARRIER`` stays within 8 to 255. Below 8 the lowest
subbands would have a centre frequency below 0 Hz. A carrier that both
rates can express is a multiple of 62.5 kHz, for example 375 kHz (30 at
200 kS/s, 24 at 250 kS/s).

Software must rewrite ``CARRIER``, ``BEAM_START``, ``BEAM_SPACING``,
``ZONE_CURV[k]`` and ``ZONE_BOUNDARY[k]`` whenever the stave rate changes.
The reset values keep beam 16 at broadside at every rate, but the other
beams lie closer to it at a higher rate, and ``CARRIER`` = 32 stands for
500 kHz at 250 kS/s.

-------------------------------
7 Requests That Meet
-------------------------------

Where two requests meet on one register or resource, the outcome is as
listed. Times are clk_core edges, and an access is performed at one edge
between the capture of its request and the rise of ``reg_ack``.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Register write against the preparation step's copy
     - A write performed before the step's edge applies to that snapshot. A
       write performed at that edge or later applies to the next snapshot.
       A snapshot never uses a mix of old and new values.
   * - Write for snapshot ``k + 1`` issued when the first beam word of
       snapshot ``k`` is seen
     - At the rated input rate with ``beam_tready`` high, the step of
       snapshot ``k + 1`` comes about 700 clk_core cycles or more after that
       word (the least at ``LANES`` = 3), far longer than an access, so the
       write applies to snapshot ``k + 1``.
   * - ``PING`` against a zone crossing at the same step (base revision)
     - The crossing's curvature (``ZONE_CURV[zone + 1]``) is used for
       exactly one snapshot. The count and the zone return to 0, so the next
       step takes its curvature from zone 0.
   * - ``PING`` against a zone crossing at the same step (ECO revision)
     - ``ZONE_CURV[0]`` is used, and the count and the zone return to 0.
   * - ``PING`` write at the edge of the step that takes a ping
     - The ping pending bit stays set, and the next snapshot takes a ping.
   * - ``PING`` written before the first snapshot after a core reset
     - The first snapshot takes it.
   * - Several ``PING`` writes before one step
     - One ping is taken.
   * - ``STATUS`` clear against a new event at the same edge
     - The set wins and the bit stays 1.
   * - ``DISCARD_COUNT`` read while words are dropped
     - The read returns the count at the edge of the access.
   * - ``RANGE`` or ``PING`` read at the step
     - The read returns the value at the edge of the access. ``RANGE``
       always holds a count and a zone from the same step.
   * - ``FAN_MAP0`` or ``FAN_MAP1`` write against the recombiner's copy
     - A write performed before the copy's edge applies to that snapshot's
       output, and later writes to the next one. A snapshot never uses a mix.
   * - Request pending when ``rst_core_n`` is asserted
     - A request not yet acknowledged waits and is performed after the core
       reset ends, against the reset values. An access whose acknowledge
       left the core before the assertion may instead be acknowledged up to
       three clk_reg edges after the assertion, with the read data of that
       access, as read before the assertion. If the
       reset ends before that request falls, the access is performed once
       more. A register written this way therefore holds either the written
       value or its reset value, and the order is free. ``reg_ack`` falls
       once the repeated access has ended, no earlier than the second
       clk_reg edge after the edge that first sees ``reg_req`` low
       (section 5), and a request raised when ``reg_ack`` is low is
       captured at the first edge at which it is high. ``reg_ack`` of a
       request that waited for the core reset rises at most seven clk_reg
       edges after ``rst_core_n`` rises (six at 10 ns).
   * - Request in flight when ``rst_reg_n`` is asserted
     - It may or may not be performed. ``reg_ack`` stays low while the
       reset is asserted and no read data is delivered.
   * - Request raised in the first clk_reg cycle after a reset ends
     - After ``rst_core_n``, it is performed once the core leaves reset.
       After ``rst_reg_n``, it is captured once the port's synchronizer
       releases it. An acknowledge of an access from before the reset ends
       within 75 ns of the assertion (section 5), and the first capture
       after the release comes at least two clk_reg periods (80 ns) after
       the assertion. In both cases
       ``reg_ack`` then follows section 5.
   * - Stave word against a missing stave
     - Zero words are inserted and words discarded as in section 3.1, so
       the staves stay aligned.
   * - Stave word offered in the first clk_core cycle after a core reset
     - It waits for ``stave_tready``. If its stave is not 0, it is discarded
       as in section 3.1 without an error.

-------------
8 Resets
-------------

Each reset may be asserted alone, at any time, and must be held asserted
for at least one period of its own clock. No port accepts a transfer while
the logic behind it is in reset. The table gives what a reset of each
domain does.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``rst_core_n`` alone
     - ``rst_reg_n`` alone
   * - While asserted
     - ``stave_tready`` and ``beam_tvalid`` are low. A register request is
       not performed.
     - ``reg_ack`` is low and no request is captured. The register master
       must hold ``reg_req`` low while ``rst_reg_n`` is asserted.
   * - State cleared
     - Every ``clk_core`` register, including the FIFO, the history's frame
       count, the buffers, the sequencer's count and zone, and the register
       map. Words inside the block are lost.
     - The request and acknowledge levels, ``reg_ack``, the synchronizers
       and the port's state. The captured fields and ``reg_rdata`` keep
       their values.
   * - Unaffected
     - The ``clk_reg`` side of the register port. A captured request stays
       up.
     - Both streams, the register map and all processing.
   * - After release
     - The reset synchronizer releases the core at the second or third clk_core
       edge after ``rst_core_n`` rises, and ``stave_tready`` rises at the
       first clk_core edge after the release. The ingress discards until
       stave 0, and the output restarts with ``beam_tuser`` = 0 of the
       first snapshot after the reset. The first three snapshots use zero
       for the history that precedes the reset.
     - The port leaves reset at the second or third clk_reg edge after
       ``rst_reg_n`` rises, and captures a request from the next edge on.
