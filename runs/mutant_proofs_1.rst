.. ==========================================================================
.. mutant_proofs_1.rst : proofs of mutant survivors and of the gate enables
.. ==========================================================================

============================================================
Run mutant-proofs-1: survivors of release 2.1
============================================================

1. Method
=========

Each survivor of sign-off's mutant draws on release 2.1 (commit f9849f4,
whose RTL is unchanged since) is written as a sed script on the RTL file
that it changes, after the change that sign-off's mutated netlist shows.
The mutated copy is made under ``build/``, synthesized with every register
kept, and compared with the RTL by the equivalence tool at the ports of the
named top (``tools/equiv_mutant.sh``). Both designs start from any power-up,
the core reset is held for four cycles, and the reset input is free after
that, so a reset in mid-run is covered too. The clock gates stay library
cells, as in sign-off's own mutant proofs, so a gated clock is compared as a
clock with the gate's latch. The SRAM macros are compared at their pins, and
an x of the reference is compared strictly. Jobs ran on three threads unless
the tables say otherwise, and the times are the tool's wall time.

``make mutant-proofs`` repeats the proofs that passed. It fails when a sed
script changes nothing, when a difference is found and when the tool gives
no answer. It was seen to fail on a list that added the write grant mutant
of section 4, which differed after 23 s.

2. Results
==========

The table gives every survivor taken up, the top of its comparison and the
outcome.

==============  =========================  ===================  =======================  ======
Draw, number    Sed script                 Top                  Outcome                  Time
==============  =========================  ===================  =======================  ======
default, 1      ``focus_subband_clear``    ``focus_sequencer``  equal                    23 s
default, 3      ``capture_valid_reset``    ``channelizer``      no answer (section 3)    676 s
default, 108    ``write_grant_stave``      ``channelizer``      differs at ``in_ready``  29 s
seed 1, 10      ``stage_a_last_position``  ``channelizer``      no answer (section 5)    640 s
seed 1, 24      ``phase_sum_bit0``         ``focus_sequencer``  equal                    3 s
seed 1, 93      ``lane_enable_reset``      ``rotation_array``   differs (section 7)      41 s
seed 1, 95      ``done_delay_low``         ``channelizer``      differs (section 6)      95 s
==============  =========================  ===================  =======================  ======

The focus sequencer is compared with ``LANES`` = 3, as built, and so is
``rotation_array``. The two equal mutants are listed in
``tests/cases/mutant_proofs.txt``.

The subband counter (default 1) changes only in the beam pass and wraps to 0
at its end, so a clear decoded in ``IDLE`` in place of ``PREPARE`` loads the
value that it already holds. Bit 0 of the phase sum (seed 1, 24) never
reaches ``start_phase``, which takes bits 26 to 3, and the term added after
it has two zero bits at the bottom, so no carry leaves bit 0.

3. Capture valid flag without reset
===================================

The flag was compared with the filter inside the channelizer, so that its
input ``sample_valid`` is the channelizer's ``read_valid``. The tool gave no
answer in any form of the job.

==================================================  ======  ===========================
Job                                                 Budget  Result
==================================================  ======  ===========================
from reset, both designs                            900 s   no answer at 676 s
each run of the mutant one of the RTL's, with the   600 s   no answer at 467 s
RTL's registers without reset chosen after reset
from reset, both designs, two threads               2400 s  no answer at 1,554 s
from reset, both designs, registers without reset   900 s   no answer at 671 s
chosen after reset, two threads
``sabha_bf`` from both resets, ``scan_en`` and      1200 s  no answer at 887 s
``scan_mode`` held at 0, an x of the reference any
value, one thread
==================================================  ======  ===========================

The tool pairs the flag by name and finds that only its clear pin differs,
finds no input sequence that shows a difference at a port, and finds no
relation between the registers of the two designs that closes the proof.

By reading the RTL, the cause lies in the datapath gate. While the reset is asserted the gate
passes an edge only while one of the 128 registers with a reset behind it is
set. In the RTL the flag clears when the reset is asserted, so a reset in
mid-job shuts the gate at once. The mutant's flag keeps its value until the
next edge, so the gate passes one more edge, which also clocks the 1,330
data registers without a reset (captured words, products, branch sums and
the FFT's delay lines). After the reset the two designs therefore hold
different data words under cleared tags, and those registers no longer
equal their partners. The outputs stay equal only because every such word
is loaded again before a valid tag reaches it, the argument of section 8 of
the specification, and the tool does not find an invariant of that kind. A
larger budget changed nothing. The level above, ``sabha_bf``, has the same
datapath and needs the same argument. There 2,700 registers of the
reference were still undecided when the budget ran out. The unchanged RTL was
not compared with itself at that level with this job.

4. Write grant with bit 3 of the stave inverted
===============================================

The mutant reads the pending bit of the stave eight apart. The tool found a
difference at ``in_ready`` at the 31st edge, 27 cycles after the reset
ends, and a simulation of both RTLs with the same inputs reproduced it. The
table gives the input sequence at the channelizer's ports. No job starts,
because the first job is stave 0's, and stave 0 is not pending.

===========  ==============================================  ===============================
Cycles       Inputs                                          Outputs
===========  ==============================================  ===============================
1 to 4       ``rst_n`` low                                   none
5 to 30      writes, sixteen of them of stave 31, with       ``in_ready`` high in both
             other staves between, which do not move the
             branch count
31           stave 31 offered again                          RTL 0 (stave 31 pending),
                                                             mutant 1 (stave 23 not pending)
32           stave 23 offered                                RTL 1, mutant 0
===========  ==============================================  ===============================

The sixteenth write of stave 31 is at branch 15, so it completes stave 31's
frame and sets its pending bit. In the chip the ingress offers the staves in
order, so the mutant acts only where the pending bits of the head stave and
of the stave eight apart differ. By reading the RTL, in the burst
case of section 4.3 of the specification stave 23 would wait for job 31 in
place of job 23, which moves the timing at the ports but not the words.
That case was not traced. Section 8 gives the port traces of the
bench's runs with the mutant.

5. Stage A's last tag at position 13
====================================

The first butterfly (span 8) takes its last tag at input position 13 in
place of 15. Within each group of 16 samples the tag is the same, because
the filter feeds the FFT only with a job's 16 reads in order or with the
flush's invalid samples, and a reset clears the tag and positions of both
designs. On one thread the tool gave no answer at 640 s of 900 s, nor at
660 s with the registers without reset chosen after the reset, as its
message suggested. The proof needs a relation between the filter's position
pipeline and the stage's tag, which the tool does not find. At
``channelizer_fft`` level the positions are free inputs, so the mutant
differs there by construction, and that job was not run.

6. Done delay read as 0
=======================

Without ``done_delay`` the first job of a snapshot may start in the cycle
after ``snap_wr_done``. At channelizer level the tool found a difference at
the history SRAM's address pins at the 1,712th edge. By the RTL that can
only come from job 0 starting in the cycle after ``snap_wr_done``, with
stave 0 pending and ``snap_free`` high.
The same job on a copy of ``sabha_bf``'s wiring of the channelizer and the
snapshot buffer, with the sequencer's side free, differed in the same way
at the 1,819th edge (91 s on two threads). The snapshot buffer registers
``snap_free`` from the next state at the ``snap_wr_done`` edge, so in that
cycle the flag already shows the SRAM that the next snapshot will use. A
test that reaches the cycle after ``snap_wr_done`` with stave 0's next frame
complete and the other snapshot SRAM free will see job 0 one cycle early.
The port traces of all 11 bench runs with the mutant match the record.

7. Lane 2 clock enable without reset
====================================

At ``rotation_array`` level the tool found a difference at
``lane_result_valid[2]`` seven cycles after the reset. In its trace
``lane_use[2]`` is low at the last edge in reset, so the mutant's enable
starts low where the RTL's starts at its reset value 1, and the lane
inputs (``lane_valid``, ``lane_reload``, ``test_enable``) change in every
cycle after the reset. In the chip the focus sequencer holds
``lane_use`` and ``lane_valid`` low in reset and through the preparation
step, so that sequence cannot occur. There the RTL only passes lane 2 one
more edge after the reset, which clocks its data registers, and these are
loaded again at the lane's first beam. A proof needs the sequencer in front
of the array and the same kind of argument as section 3, and was not run.

8. Port traces of the mutants
=============================

``tests/port_trace.sh check`` ran on copies of the RTL with each mutant.

=========================  =====================================================
Mutant                     Port traces of the 11 runs at 12.5 ns
=========================  =====================================================
``capture_valid_reset``    all match the record, ``job_reset`` included
``write_grant_stave``      4 differ: ``saturate``, ``burst``, ``backpressure``
                           and ``order``
``done_delay_low``         all match the record
``stage_a_last_position``  all match the record
``lane_enable_reset``      all match the record
=========================  =====================================================

The bench passes with the write grant mutant, because the words are the
same and only their timing moves. The first differences against the RTL's
traces are given below, at core clock edges counted from the start of each
run.

================  ======  ===============================================
Run               Edge    First difference
================  ======  ===============================================
``saturate``      656     ``stave_tready`` low in the mutant, high in the
                          RTL, while stave 9 is offered
``backpressure``  598     the same, while stave 9 is offered
``burst``         12,400  ``beam_tvalid`` high in the mutant, low in the
                          RTL
``order``         12,287  the same
================  ======  ===============================================

A check of ``stave_tready`` in the first snapshot of the saturated run,
or of the cycle of the first beam word in the burst run, against the
RTL's timing would catch this mutant.

9. Gate enables: first and final form
=====================================

The first form of release 2.1's gate enables is commit e300c09 and the
final form f9849f4. The table gives every change of ``rtl/`` between them.

============================  =====================  ======================================  ======================================
File                          Signal                 First form                              Final form
============================  =====================  ======================================  ======================================
``channelizer.sv``            ``datapath_enable``    ``advance || (!rst_n &&                 ``rst_n ? advance :
                                                     (fir_tags_set || fft_tags_set))``       |{fir_tag_registers,
                                                                                             fft_tag_registers}``
``channelizer.sv``            flags of the filter    one bit each, ``fir_tags_set``,         vectors ``fir_tag_registers[33:0]``,
                              and the FFT            ``fft_tags_set``                        ``fft_tag_registers[93:0]``
``channelizer.sv``            assertion              no flag set from the second falling     no flag set and the enable low at
                                                     edge in reset                           every falling edge in reset
``channelizer_fir.sv``        ``tags_set``,          OR of the 34 registers with a reset     the same 34 registers as a vector
                              ``tag_registers``
``channelizer_fft.sv``        ``tags_set``,          OR of the five stages' flags            the five stages' vectors (94 bits)
                              ``tag_registers``
``channelizer_butterfly.sv``  ``tags_set``,          OR of ``out_position``, ``out_tag``,    ``{out_position, out_tag,
                              ``tag_registers``      ``last_tag``                            last_tag}``
``channelizer_twiddle.sv``    ``tags_set``,          OR of six position and tag registers    the same registers (30 bits)
                              ``tag_registers``
``rotation_lane.sv``          ``markers_set``        ``busy`` ORed with 11 markers           one OR of the same 18 registers
``rotation_array.sv``         assertion              no marker set from the second falling   no marker set and the enable low at
                                                     edge in reset                           every falling edge in reset
``sram_512x32.sv``            assertion              select low from the second falling      gate enable low one edge after a
                                                     edge in reset                           reset is seen
============================  =====================  ======================================  ======================================

The lane gate's enable, ``rst_n ? clock_enable : markers_set``, is the same
in both forms. Only the datapath enable changed its form. Since ``advance``
is ``read_valid || flushing``, two registers cleared by the same reset, it
is 0 whenever the reset is asserted if the clear acts at once, and both
forms are then the same function. They part only where a clear acts at the
next edge, as in the cycle-based simulators, in the first cycle of a reset
that finds ``advance`` set and every flag clear.

The first form was the reference and the final form the candidate. The
channelizer and the rotation units have the same ports in both forms. The
filter and FFT modules do not, so for those the final form was wrapped in a
module with the first form's ports, whose ``tags_set`` is the OR of the
final form's ``tag_registers``. Three jobs were run: from reset with the
reset free after it, the same with clears at the next edge, and with the
registers paired from any common state and ``rst_n`` held high. The tool
takes no job that holds an input high only after the reset, so the last job
stands for that case.

=========================  ====================  ========================  ========================
Top                        From reset            Clears at the edge        Paired, ``rst_n`` high
=========================  ====================  ========================  ========================
``rotation_lane``          equal, 4 s            equal, 1 s                equal, 6 s
``rotation_array``         equal, 20 s           equal, 1 s                equal, 19 s
``channelizer``            equal, 479 s          no answer at 747 s        no answer at 54 s
``channelizer_fir``        equal, 267 s          equal, 1 s                not run
``channelizer_fft``        equal, 60 s           equal, 73 s               not run
``channelizer_twiddle``    equal, 31 s           not run                   not run
``channelizer_butterfly``  equal, 1 s (stage A   not run                   not run
                           and stage B)
=========================  ====================  ========================  ========================

No job from reset found the difference that was expected in reset. The
reset input is free after the reset, so these proofs also cover every run in
which ``rst_n`` stays high after it. With clears at the edge the tool finds the
channelizer's gate enable different in reset and no port that shows it, and
gives no answer for the same reason as in section 3: the extra edge of the
first form clocks data registers without a reset. The paired channelizer job
stops because some register bits of the reference have no partner in the
netlist: the low three bits of the last butterfly's outputs, which the
rounding of the snapshot word drops, and bit 27 of the four history write
data registers.

10. Not done
============

The capture valid flag and stage A's last tag stay without a proof, the
lane enable and the done delay have no chip-level proof, and no port test
was written for the write grant mutant. Only the capture valid flag was
tried at ``sabha_bf`` level.
