.. ==========================================================================
.. integration.rst : Sabha-BF hard block for chip integration
.. ==========================================================================

=====================================
Sabha-BF Chip Integration Notes
=====================================

--------------
1 Design
--------------

Sabha-BF is the focused cross-array receive beamformer of the sonar
processor, delivered as one flat hard block (``sabha_bf``) in sky130 with
``sky130_fd_sc_hd`` cells and eight ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros. It stands between the transmit controller on its north side and the
detection block on its south side, with the stave front end at its west
edge. Its die and core are given in the Sabha-BF Receive Beamformer
Specification, section 9.3, and its ports, register map and reset behaviour
in the Sabha-BF Interface Specification.

The block ships in two revisions, the base and the functional ECO. They
have the same cells, pins, clock tree and SRAMs, and differ only in metal
(section 10). Each revision has its own set of views, built by
``make handoff`` and listed in section 4.

-------------------------
2 Clocks and Resets
-------------------------

The block has two clocks and a reset for each. The table gives their
sources in the chip and the mean insertion delay from each clock pin to the
block's registers, as sign-off measured it on the base revision of release
1.1 in run full-5, with extracted wires and without derates.

==============  =========  =====================================  ==============================
Port            Rate       Source                                 Insertion delay, ss / tt / ff
==============  =========  =====================================  ==============================
``clk_core``    80 MHz     chip core clock, shared with the       4.71 / 2.62 / 1.74 ns
                           stave front end and the detection
                           block, whose streams it times
``clk_reg``     25 MHz     clock of the register master,          0.71 / 0.40 / 0.27 ns
                           asynchronous to ``clk_core``
``rst_core_n``  none       chip reset of the core domain,         none
                           asserted asynchronously
``rst_reg_n``   none       chip reset of the register port,       none
                           asserted asynchronously
==============  =========  =====================================  ==============================

The ``clk_core`` arrivals at ss spread from 4.41 to 4.77 ns over the
registers and SRAMs (the clock report of run full-5), within the bounds of
the Sabha-BF Receive Beamformer Specification, section 8.1.

From release 2.1 ``clk_core`` runs on a trunk of the block's own
(specification, section 8.2), and its clock arrives earlier. The table
gives the mean ``clk_core`` arrival at the registers of the base, from
sign-off's clock check of each release's layout.

==============  ======================  ======================  ==================
Corner          Release 2.0, base-21    Release 2.1, full-12    Change
==============  ======================  ======================  ==================
ss              5.121 ns                3.527 ns                1.594 ns earlier
tt              2.837 ns                1.974 ns                0.863 ns earlier
ff              1.888 ns                1.311 ns                0.577 ns earlier
==============  ======================  ======================  ==================

Release 2.1 drops into a chip built for release 2.0 only once the chip's
clock tree is balanced again against release 2.1's timing models, which
carry the new latency. A chip that keeps release 2.0's balance launches and
captures every port path of the block against neighbours whose clock
arrives that much later, and the block's port budgets of section 3.2 no
longer hold there. The ``clk_reg`` tree is unchanged.

The 100 MHz grade of section 11 takes ``clk_core`` at 10 ns and keeps
``clk_reg`` at 25 MHz.

Each reset may be asserted alone and is released through a synchronizer of
its own domain inside the block. Reset the register master with
``rst_reg_n``, or have it lower ``reg_req`` while ``rst_reg_n`` is asserted.
In test both clock pins take the tester's 20 MHz clock, and both resets are
held still (section 8).

Parts of release 2.1 (``ID`` bits 7:0 of 0x01 or 0x02, interface
specification, section 6) do not meet section 5, step 5 of the interface
specification after a read repeated over a short core reset: a request
raised at once is captured one edge late, and fields that the master
changes after the first edge are performed (run verification-1). On those
parts the register master must raise a new request no earlier than the
``clk_reg`` edge after the one at which it first samples ``reg_ack`` low.
Releases 3.0 and 3.1 (0x03 and 0x04) need no wait.

Release 3.1 reads the ``ID`` values of release 3.0, so software cannot tell
the two apart. In parts of release 3.0 a stave 0 that waits out the zero
words after an order error can be written over an unread FIFO entry when
the zero words fill the FIFO (interface specification, section 3.1), so a
chip takes release 3.1's views.

Because every port budget counts from the block's mean register clock
arrival (section 3.2), the chip's clock tree must bring ``clk_core`` to the
neighbours' interface registers at the time it reaches the block's
registers, that is about one insertion delay after the ``clk_core`` pin.
The same holds for ``clk_reg`` at the register master.

----------------------------
3 Constraints by Mode
----------------------------

3.1 Modes
=========

The block is timed in four modes, each with an SDC file that the timer
wrote out after reading the block's own constraints. Every value in them is
a number, and they read no other file.

=========  ========================  ============  ============  ===========  =============
Mode       File                      ``clk_core``  ``clk_reg``   ``scan_en``  ``scan_mode``
=========  ========================  ============  ============  ===========  =============
func       ``sabha_bf_func.sdc``     12.5 ns       40.0 ns       0            0
func100    ``sabha_bf_func100.sdc``  10.0 ns       40.0 ns       0            0
shift      ``sabha_bf_shift.sdc``    50.0 ns       50.0 ns       1            1
capture    ``sabha_bf_capture.sdc``  50.0 ns       50.0 ns       free         1
=========  ========================  ============  ============  ===========  =============

The capture mode times the capture cycle, the shift cycle and the scan
enable's tree together, as section 8 describes. All modes use a setup
uncertainty of 0.35 ns and a hold uncertainty of 50 ps, derates of 0.95 and 1.05 on cells and wires, and 0.90 and 1.10 on the
SRAMs' own delays.

3.2 What the Block Assumes of Its Neighbours
============================================

The input and output delays stand for the time spent outside the block.
They are counted from the clock arrival at the block's register nearest the
mean arrival, which the SDC names with ``-reference_pin``. That register
may differ between the revisions. The table gives the budgets of both
modes, in ns.

==========================  =====  ============  ==================  ==================
Ports                       Edge   Clock         Input, min / max    Output, min / max
==========================  =====  ============  ==================  ==================
``stave_*``                 west   clk_core      0 / 4.5             0 / 4.5
``beam_*``                  south  clk_core      0 / 5.5             0 / 5.5
``reg_*``                   north  clk_reg       0 / 20.0            0 / 20.0
``scan_in``, ``scan_out``   north  clk_core,     0 / 2.5 in func,    0 / 2.5 in func,
                                   clk_reg for   0 / 10.0 in shift   0 / 10.0 in shift
                                   chain 8       and capture         and capture
``scan_en``                 north  both          0 / 10.0 in         none
                                                 capture
==========================  =====  ============  ==================  ==================

Every input, the clock pins included, is driven by a
``sky130_fd_sc_hd__buf_2``, every output drives 10 fF, and every net is held
to 0.75 ns of slew. A neighbour that drives harder or loads less is on the
safe side. ``scan_mode`` is held by case analysis in every mode, so the
chip must hold it static in function and in test. ``scan_en`` is held at 0
in function and is timed in the capture mode from the tester's edge on
either clock.

The SDC also bounds the crossings between the two clocks and the paths from
both reset pins to one core period of the grade (12.5 ns, and 10 ns in
func100) without clock latency, with no hold check on them, in every mode.
In the capture mode the delay of ``scan_en`` on one clock also reaches the
other domain's flops, and those pairs are bound by one period (50 ns)
instead, because they count the same tester edge twice. Note that OpenSTA
can neither replace nor remove an input delay that has a reference pin, so a
chip SDC that reads these files must not set those ports' input delays
again.

-------------
4 Views
-------------

The views of a revision lie in ``build/handoff/base`` or
``build/handoff/eco``. None of them is committed. The table lists them with
the corner or mode that each was written at and what each is for.

==============================  ==============================  =====================================================
File                            Corner or mode                  Content and use
==============================  ==============================  =====================================================
``sabha_bf.gds``                all                             signed-off layout with the cells' and SRAMs'
                                                                installed layouts, pins on datatype 16 over drawn
                                                                metal on datatype 20, labels on datatype 5, the
                                                                block's own cells named ``sabha_bf_*``
``sabha_bf.lef``                all                             abstract with the 190 pins and their antenna
                                                                figures, li1 and met1 to met5 obstructed over
                                                                the die
``sabha_bf_<c>.lib``            func, at ss_100C_1v60,          timing model for timing the chip in function,
                                tt_025C_1v80 and ff_n40C_1v95   one file a corner
``sabha_bf_func100_<c>.lib``    func100, at the same corners    timing model for timing the chip at the 100 MHz
                                                                grade, one file a corner
``sabha_bf_capture_<c>.lib``    capture, at the same corners    timing model for timing the chip's scan test,
                                                                with arcs on ``scan_en``, ``scan_in`` and
                                                                ``scan_out``, one file a corner
``sabha_bf.v``                  all                             final netlist, taps included, without fillers
                                                                and without supply pins
``sabha_bf_<c>.spef``           the same three corners          parasitics from the kit's OpenRCX rules, max at
                                                                ss, nom at tt, min at ff
``sabha_bf_<m>.sdc``            func, func100, shift, capture   constraints of section 3
``sabha_bf_pins.csv``           all                             pin order, a row a signal pin: pin, side, layer,
                                                                x and y of the pin's centre in um
==============================  ==============================  =====================================================

Each timing model was written in a session with only its own corner
loaded, from its mode's SDC without the ``set_driving_cell`` lines and with
the SPEF of that corner, because a driving cell would count into every arc
and a second corner would lend its figures to the model. Both models have
the cell name ``sabha_bf``, so the chip swaps the capture model in for its
test timing. The capture model is written with ``scan_mode`` at 1 and
``scan_en`` free, so it also times the shift paths. The SRAMs have a
typical Liberty view only, which every corner uses.

The setup and hold arcs of the models contain the block's own derates, so
the chip must not derate them again. The clock-to-output arcs and the clock
tree paths are written without them, and the chip's cell delay derate of 5%
on the ``sabha_bf`` cell restores the block's own clock-to-output figure.
The minimum pulse widths hold no clock reconvergence pessimism removal and
are pessimistic by up to a tenth of the insertion delay (0.51 ns at ss).
``scan_mode`` carries no arc in either model, and ``scan_en`` none in the
functional model.

Each reset pin has a setup arc to its own clock and no hold (removal) arc,
because the block times reset release only to the 12.5 ns bound of section
3.2 and has no hold check on it. The arc holds the block's own figure under
that bound: the delay to the synchronizer (in capture, to every register and
clock gate) plus its recovery or setup time, without clock latency. The
chip must time the release of each reset to the 12.5 ns bound with
``set_max_delay -ignore_clock_latency`` from the reset's source through the
block's pin, and set no hold check on it. The crossings between the clocks
and, in capture, the pairs of ``scan_en`` across the clocks are not in the
models, and the chip keeps their bounds of section 3.2.

The models give the chip the pin capacitances and limits of the table, at
ss, tt and ff. An output's load is bound first by its slew limit of
0.75 ns, and only then by its cell's capacitance limit.

=======================================  ===================  ===================  ===================
Item                                     ss_100C_1v60         tt_025C_1v80         ff_n40C_1v95
=======================================  ===================  ===================  ===================
input pin capacitance                    2.9 to 11.8 fF       2.8 to 11.5 fF       2.8 to 11.3 fF
``clk_core``, rise and fall              18.6 and 17.7 fF     17.8 and 16.8 fF     17.3 and 16.4 fF
``clk_reg``, rise and fall               12.1 and 11.2 fF     11.7 and 10.7 fF     11.4 and 10.5 fF
output pin capacitance                   1.3 to 4.2 fF        1.2 to 3.9 fF        1.1 to 3.6 fF
input slew limit                         0.749 ns             0.749 ns             0.749 ns
largest output load                      36.1 fF              61.1 fF              83.6 fF
=======================================  ===================  ===================  ===================

Eight inputs (``stave_tdata[12:15]`` and ``stave_tdata[28:31]``) reach no
cell. The models give them 0.1 fF and the library's default slew limit.

``make handoff-check`` times every model twice at each corner: as the only
cell of a chip, and the routed block with its SPEF, with the same input
slews and output loads, at the least and greatest slew and load and one
inner point of every table of every arc. An arc may be pessimistic by up to
20 ps and optimistic by 1 ps of rounding, a pulse width pessimistic by a
tenth of the longest insertion delay. Pin capacitances must agree to
0.01 fF and the limits to 1 ps and 0.1 fF. Every view was compared with the
routed database of its revision in run handoff-6.

The GDS of a revision is its signed-off GDS, copied unchanged. Every cell
in it that carries the name of a ``sky130_fd_sc_hd`` cell or of an SRAM
cell is the layout installed with the PDK. The cells that the block writes
itself, the router's via cells, are named ``sabha_bf_`` and the via's name,
so a chip that merges the block with other blocks shares only the kit's own
cells with them.

``make handoff-check`` also places the GDS in a small chip top cell, turned
by 90 degrees and offset, and holds its boundary, pins, labels and the met5
strap ends of section 6 against the abstract placed the same way. DRC and
LVS of the block's own GDS are part of its sign-off. DRC and LVS of the
chip with the block placed in it are the chip integrator's, and no check of
the hand-off does either.

--------------------------------------
5 Floorplan, Pins and Keep-outs
--------------------------------------

Signal pins stand on three edges. The table gives each edge's neighbour and
the span that its pins cover, measured from the die's south-west corner.

=====  ======================  =================================  =====  ==============================  ===========
Edge   Neighbour               Pins                               Layer  Span                            Pin shape
=====  ======================  =================================  =====  ==============================  ===========
north  transmit controller     ``reg_*``, ``clk_*``, ``rst_*``,   met2   x 2,245.95 to 4,510.07 um       0.14 x
                               ``scan_*`` (107)                                                          0.485 um
south  detection block         ``beam_*`` (42)                    met2   x 5,258.95 to 5,296.67 um       0.14 x
                                                                                                         0.485 um
west   stave front end         ``stave_*`` (39)                   met3   y 440.98 to 668.10 um           0.8 x 0.3 um
east   none                    supply straps only                 met5   section 6
=====  ======================  =================================  =====  ==============================  ===========

The abstract obstructs li1 and met1 to met5 over the whole die, because the
block's signals use met1 to met4 everywhere and met5 carries its straps.
The chip can therefore route nothing across the block and reaches each pin
at the die edge on the pin's own layer. The block needs no keep-out beyond
its die. Along the pin spans the transmit controller and the detection
block must leave room for their wires to reach the pins, and outside those
spans they may abut the block.

5.1 Antenna Figures
===================

Every signal pin of the abstract carries the antenna figures of the routed
block, each named at the layer that first joins it to the pin. The table
gives their ranges, which are the same in both revisions.

===========================  ======================  ==========================
Figure                       Pins                    Range
===========================  ======================  ==========================
gate area                    96 inputs               0.126 to 0.852 um2
diffusion area               84 outputs              0.3406 um2
partial metal side area      180 pins                0.504 to 77.26 um2
cumulative area ratio        96 inputs               3.9 to 32.4
===========================  ======================  ==========================

``stave_tdata[15:12]`` and ``stave_tdata[31:28]`` reach no gate in the block
and carry no figures. A chip antenna check that reads only the gate and
diffusion areas, as OpenROAD's ``check_antennas`` does, leaves out the
block's own metal on the pin's layer. On met2 that metal takes up to 36% of
the side-area ratio limit of a net that no diffusion has yet joined
(``reg_addr[9]``), so the chip must keep its part of the nets into the
block's inputs below about 60% of the limit, for example with
``repair_antennas -ratio_margin 40``, unless its checker adds the abstract's
partial areas.

-----------------------------------------
6 Power Connection and IR Drop
-----------------------------------------

The block has no power ring. Its met5 straps run the full width of the die,
and the chip's met5 straps must continue every one of them at the west and
east edges, at the same height and width. The table gives the straps, which
the abstract and the GDS show as pins of ``VDD`` and ``VSS`` on met5 with a
shape at each end (x 0 to 1.6 um and 5,562.8 to 5,564.4 um) and one along
the strap.

=====  ======  ========  ===========  ==============================
Net    Straps  Width     Pitch        Centres
=====  ======  ========  ===========  ==============================
VDD    19      8.0 um    55.2 um      y 60.44 to 1,054.04 um
VSS    20      8.0 um    55.2 um      y 32.84 to 1,081.64 um
=====  ======  ========  ===========  ==============================

The block of release 2.0 draws 77.8 mW in the workload at ss at 80 MHz in
run full-11 (an estimate, with each SRAM at 6 mW), which is about 49 mA at
1.60 V, or 1.28 mA at each of the 38 ends of the VDD straps, and 85.0 mW
at 10 ns, about 53 mA or 1.40 mA an end. Section 7 gives the other states.

The specification's static IR-drop limit of 3% per rail (48 mV) covers the
chip and the block together, since their drops add. The block's share is 1%
(16 mV) per rail, which leaves 2% (32 mV) to the chip's grid up to the strap
ends. The block's grid meets that share, as the specification's section 10
shows. In run full-11 the block dropped at most 0.38% (6.1 mV) on its worse
rail in the workload at 80 MHz, and 0.41% (6.6 mV) at 10 ns (run ir100-1),
with every strap end held at the supply. That figure
holds only if the chip feeds every strap at both ends, and it rests on the
SRAM power estimate of section 9.

----------------------
7 Power by Mode
----------------------

The block's power at ss (1.60 V, 100 C) is given below for each state that
the chip can hold it in, with ``clk_core`` at the 100 MHz grade's 10 ns.
Each figure comes from a simulation of the routed netlist of release 2.1 in
that state, whose toggles were summed with the extracted wires of that
netlist in run power-6 (``make power-modes``). The SRAM column holds the
6 mW a macro that the specification sets for the IR drop plus the power of
the SRAMs' typical-only view, so the SRAM figures and the totals are
estimates. Leakage is part of the groups.

=====================  =================================  =====  =====  =====  ==========  =============  =======
State                  Activity                           Total  SRAMs  Clock  Sequential  Combinational  Leakage
=====================  =================================  =====  =====  =====  ==========  =============  =======
Functional workload    bench run ``workload``, at 10 ns   83.3   52.0   7.5    10.2        13.5           0.43
Idle                   reset released, no traffic,        57.6   48.1   4.7    4.6         0.2            0.42
                       4,000 core cycles
Core reset held        ``rst_core_n`` low, both clocks,   62.2   48.1   6.4    7.4         0.2            0.42
                       4,000 core cycles
Scan shift             20 MHz on both clock pins, random  71.2   52.6   3.0    6.4         9.2            0.44
                       bits in all nine chains,
                       2,000 cycles
=====================  =================================  =====  =====  =====  ==========  =============  =======

The figures are in mW. Both clocks run at their functional rates except in
shift. At 10 ns the workload draws 83.3 mW, under the grade's target of
94 mW. Sign-off's power check times the same workload at 80 MHz, its power
mode, at 76.45 mW.

The block's peak is the workload. Release 2.0 drew 111.5 mW with the core
reset held, because the gates of the SRAMs, the configuration registers,
the channelizer's datapath and the three lanes were held open and the lanes'
data registers kept toggling. From release 2.1 only the configuration gate
stays open in reset (Sabha-BF Receive Beamformer Specification, section 8),
and the block draws 4.6 mW above idle there, the clock of 765 registers that
the reset holds. A chip that budgets its supply for the block's peak takes
the workload's 83.3 mW at 10 ns, or 76.5 mW at 80 MHz, for every state.

Leakage alone is listed by corner below, in the idle state and without
wires. The SRAMs' figure is that of their typical view at every corner.

==============  ==========  ==========  ==========
Corner          Block       SRAMs       Cells
==============  ==========  ==========  ==========
ss_100C_1v60    426 uW      142 uW      284 uW
tt_025C_1v80    142 uW      142 uW      0.2 uW
ff_n40C_1v95    142 uW      142 uW      0.5 uW
==============  ==========  ==========  ==========

The static drop of section 6 was measured on the workload at 80 MHz in
sign-off (0.38%, 6.0 mV, run full-12). The SRAMs' fixed power enters near the strap ends,
while the drop peaks over the lanes in the middle of the strip, so it
follows the standard cells. In core reset these draw 0.449
times their workload power at 12.5 ns, which scales the drop to about
2.7 mV (0.17%) (an estimate). Sign-off's IR check takes only a bench run's
activity, and the bench holds no long reset, so that state has not been
through it.

--------------------
8 Scan and Test
--------------------

Every flip-flop is a mux-D scan flop on one of nine chains, which no clock
crosses and none of which needs a lockup latch. The table gives the chains,
which are the same in both revisions, because the ECO adds no flop. The
counts are those of release 2.0, whose 23 spare flops and 38 sequencer
flops added since release 1.3 joined the chains.

==========  ============  ================================  =========
Chains      Clock         Ports                             Flops
==========  ============  ================================  =========
0 to 5      ``clk_core``  ``scan_in[n]``, ``scan_out[n]``   726 each
6           ``clk_core``  ``scan_in[6]``, ``scan_out[6]``   727
7           ``clk_core``  ``scan_in[7]``, ``scan_out[7]``   720
8           ``clk_reg``   ``scan_in[8]``, ``scan_out[8]``   87
==========  ============  ================================  =========

In functional operation ``scan_en`` and ``scan_mode`` must both be held at
0. A pattern is loaded and unloaded in shift cycles and applied in capture
cycles, all at the tester's 50 ns. ``scan_mode`` is set to 1 before the
first shift and cleared after the last unload. The table gives each test
pin in the two kinds of cycle, as the Sabha-BF Receive Beamformer
Specification, section 11.1, defines them.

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

A capture cycle pulses one clock domain, never both. The two clock pins
have separate sources at the chip, and the ``clk_reg`` tree is far shorter
than the ``clk_core`` tree (section 2), so a capture of both at one edge
would need hold delay on every crossing and a skew budget between the pins
that the chip cannot give. A pattern that tests both domains captures them
in two cycles, and the crossings keep their 12.5 ns bound in capture.
``scan_en`` changes while both clocks are low and settles at every scan
flop and register clock gate within one tester period less its 10 ns
input delay. ``scan_en`` opens every register clock gate, ``scan_mode``
opens the SRAMs' clock gates, bypasses the reset synchronizers, so that
the reset pins drive every asynchronous clear, and holds the SRAMs
deselected, so that they are neither read nor written. The SRAMs are not
covered by scan, and the registers at their outputs capture unknown data
in a capture cycle.

---------------------------------------------
9 Estimates from the Typical-only SRAM Model
---------------------------------------------

The SRAMs come with a typical Liberty view only, which the block uses at
every corner with twice the usual derate. The figures below rest on it and
are therefore estimates.

* The SRAM read path to the capture registers, which sets the block's
  minimum period for ``clk_core`` at tt and ff in the timing models.
* The block's power and, through it, the IR drop of section 6, with each
  SRAM taken at 6 mW.
* The slack of every path into or out of an SRAM at ss and ff.

The models' port arcs start or end at registers, so none of them passes
through an SRAM.

---------------------
10 Revisions
---------------------

In function the two revisions differ only where a ping start and a zone
crossing fall in the same preparation step (Sabha-BF Receive Beamformer
Specification, section 5.3), and in the ``ID`` register. At such a step
the base revision uses the next zone's curvature for one snapshot, and the
ECO revision uses the first zone's. The outcomes seen at the registers are
given in the Sabha-BF Interface Specification, section 7, and its register
map in section 6 holds for both revisions. Bits 7:0 of ``ID`` read 0x03 in
the base and 0x04 in the ECO revision, so software can tell the revisions
apart.

Both revisions have the same cells, pins, pin order, abstract, clock tree
and SRAMs. The ECO revision rewires spare and tie cells of the base in
metal alone, so a change between the revisions replaces only the masks
that differ: mcon, met1, via, met2, via2, met3, via3 and met4. The
base layers, li1, via4 and met5 are shared (release 3.1, run ecochecks31m).
Release 3.1 places every cell again, so both of its revisions differ from
release 3.0's on every layer. Their GDS, netlist, parasitics and
timing models differ by the ECO's connections, and their SDC files by the
reference register of section 3.2.

Both revisions ship. The chip takes the views of one folder, and the choice
awaits the sonar integrator's approval of the transmit controller's
short-range ping timing, which needs the ECO revision. Until then the chip
can be built with either, since no pin or view format changes between them.

---------------------------
11 100 MHz Speed Grade
---------------------------

From release 2.0 each revision is also signed off as a 100 MHz grade, in
the functional mode ``func100``. The grade is the same block, with the same
cells, pins, pin order, die, met5 straps, SRAMs and scan chains, so the
chip takes it without a change of floorplan or wiring. What changes is the
clock and the stave rate that the block can serve, as the table shows.

==============================  ======================  ======================
Item                            80 MHz                  100 MHz
==============================  ======================  ======================
``clk_core``                    12.5 ns                 10 ns
``clk_reg``                     40 ns                   40 ns
Stave rate                      up to 200 kS/s          up to 250 kS/s
Stave words, all staves         up to 6.4 MS/s          up to 8 MS/s
Snapshot interval               80 us, 6,400 cycles     64 us, 6,400 cycles
Stream and register budgets     section 3.2             the same, in ns
``scan_in``, ``scan_out``       2.5 ns in func          2.0 ns in func100
Crossing and reset bound        12.5 ns                 10 ns
Register handshake latency      3 to 5 ``clk_reg``      3 to 4 ``clk_reg``
                                edges                   edges
Test modes                      shift, capture          the same
==============================  ======================  ======================

The handshake latency is specified in the Sabha-BF Interface Specification,
section 5. At 100 MHz the chip times the release of each reset to the
10 ns bound in the way section 3.2 gives for 12.5 ns.

All 11 testbench runs pass on the RTL with ``clk_core`` at 10 ns
(``make bench-100``). The testbench times the register handshake only at
12.5 ns, so a separate test (``make reg-latency-100``) measures it at ten
phases of ``clk_reg`` against ``clk_core`` and finds 3 edges in both
directions at every phase.

11.1 Register Settings by Stave Rate
====================================

The block is never told the stave rate. ``CARRIER`` counts in subband
spacings of ``fs / 16``, ``ZONE_BOUNDARY[k]`` in snapshots of ``16 / fs``,
and the phases of ``BEAM_START``, ``BEAM_SPACING`` and ``ZONE_CURV[k]``
are taken at the frequency ``fs / 16`` (Sabha-BF Interface Specification,
section 6.1). Software must rewrite these registers whenever the front end
changes the stave rate, because the same values steer, focus and switch
zones differently at another rate. The table gives the change from
200 kS/s to 250 kS/s for the same carrier, beam angles and zone ranges.

===========================================  =======================================
Register                                     Value at 250 kS/s
===========================================  =======================================
``CARRIER``                                  0.8 times the 200 kS/s value, which
                                             must be a whole number
``BEAM_START``, ``BEAM_SPACING``             1.25 times the 200 kS/s value
``ZONE_CURV[k]``                             1.25 times the 200 kS/s value
``ZONE_BOUNDARY[k]``                         1.25 times the 200 kS/s value
===========================================  =======================================

A carrier of 400 kHz has no setting at 250 kS/s, where the nearest are
390.625 kHz and 406.25 kHz. The carriers that both rates can express are
the multiples of 62.5 kHz. The new values apply from the next preparation
step, so the snapshots between the change of rate and that step are
formed with the old units. It is therefore best to change the rate while
the stave stream is stopped, write the registers, and start the stream
again with a ping, so that the zone count also restarts in the new unit.

11.2 Constraints
================

The grade is timed in ``func100`` at every corner, with the uncertainties
and derates of section 3.1. Its SDC differs from the functional one in the
``clk_core`` period, the scan ports' budget and the crossing bound.

The hand-off holds ``sabha_bf_func100.sdc`` and the timing models
``sabha_bf_func100_<c>.lib`` at ss, tt and ff (section 4), written from that
SDC and compared with the block over their tables like the functional ones.
In run full-11 both revisions meet ``func100`` with +0.442 ns of setup at ss
and +0.128 ns of hold at ff, and the worst path is ``beam_tready`` to the
recombiner's credit count. The chip times the grade with the ``func100``
models and its own clock at 10 ns.

11.3 Clock Tree Bounds
======================

At 10 ns the ``beam_tready`` path leaves far less for the clock term than at
12.5 ns, so the bounds of the Sabha-BF Receive Beamformer Specification,
section 8.1, are derived again for the grade.

The ``beam_tready`` path takes 2.10 ns from the pin to the register in
release 2.0, 0.42 ns of it hold delay, and 0.66 ns of setup, which leaves
1.39 ns of the 4.15 ns budget and a clock term of 0.70 ns. Release 2.0's
tree missed it (0.908 ns). From release 2.1 the block's own trunk meets it,
with 0.255 ns of skew and 3.627 ns of insertion delay against
bounds of 0.30 ns and 4.0 ns, a term of 0.618 ns. The chip's port
timing does not rest on the bounds: the models carry the block's own
clock arrival, and sign-off's port budget check with the tree as built
passes. The chip balances its tree to release 2.1's models (section 2).

11.4 Power by Mode
==================

The grade's power target is 94 mW in the workload at ss, which is the
SRAMs' 48 mW plus the rest of the 85 mW goal scaled by 100/80 (94.25 mW),
rounded down. The sign-off power mode stays ``func`` at 80 MHz.

Section 7 gives every state at 10 ns. The workload draws 83.3 mW at ss,
under the target, and no state draws more. Release 2.0's workload drop at
10 ns was 0.41% (6.6 mV, run ir100-1), within the block's share of the 3%
limit, and release 2.1 draws less in every state. The grid needs no
change.
