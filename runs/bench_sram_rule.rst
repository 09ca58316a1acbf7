.. ==========================================================================
.. bench_sram_rule.rst : SRAM clock rule in the bench's verdict
.. ==========================================================================

================================================
Run bench-sram-1: SRAM clock rule in the verdict
================================================

1. Cause
========

Release 1.2 left one item unchecked. A run that breaks the SRAM model's clock
rule ended in the four-state simulator with an error status and error lines,
but with ``BENCH PASS`` as its last line. In Verilator the first ``$error``
stopped the run before the bench's verdict. With the stuck-at-0 clock gate
mutant in every wrapper, the four-state ``workload`` run gave::

    ERROR: tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv:105: SRAM clock stopped while selected: no clk0 edge within 12.500 ns of the edge at 2456.250 ns that sampled csb0 low
    ...
    BENCH PASS

with 6,676 such errors and exit status 1.

2. Fix
======

The model file now holds a small package, ``sram_model_pkg``. The testbench
sets its flag at time 0, and the model then queues each break, with its
instance name, instead of calling ``$error``. The testbench takes the queue in
every core cycle and before its verdict, and prints each break as a
``BENCH FAIL`` line that counts as one of its own errors. Without the flag the
model still calls ``$error``, so the reset check and the scan shift simulation
see breaks as before. No stimulus changed, and the port trace of all 11 runs
still matches its record.

3. Results
==========

The table gives the ``workload`` run's last line with each mutant, on copies of
the RTL outside the project, and the runs of the unchanged design.

================================================  ==========  =========================================================  =========================================================
Case                                              Simulator   Before                                                     After
================================================  ==========  =========================================================  =========================================================
``select_q`` inverted, ``u_hist1`` only           four-state  not run                                                    ``BENCH FAIL 5 errors, 5 of them from the SRAM model, run stopped``, all 11 runs
``select_q`` stuck at 0, ``u_beam0`` only         four-state  not run                                                    ``BENCH FAIL 5 errors, 5 of them from the SRAM model, run stopped``, all 11 runs
stuck at 0 in every wrapper, with assertion       four-state  ``BENCH PASS``, exit 1                                     ``BENCH FAIL 5 errors, 5 of them from the SRAM model, run stopped``
stuck at 0 in every wrapper, no assertion         Verilator   stops at ``$error`` (release 1.2, not repeated)            ``BENCH FAIL 5 errors, 5 of them from the SRAM model, run stopped``
unchanged design, 11 runs                         four-state  ``BENCH PASS``                                             ``BENCH PASS``
unchanged design, 11 runs                         Verilator   ``BENCH PASS``                                             ``BENCH PASS``, port trace ``PORT TRACE PASS 11 runs``
================================================  ==========  =========================================================  =========================================================

Sign-off's bench check on the unchanged design gave
``PASS  bench  15 of 15 items passed, 166 s`` with
``bench_snapshot_cycles=5641``. With the stop raised to 100,000 errors, the
stuck-at-0 mutant without the assertion ran to its verdict, which read
``BENCH FAIL 6676 errors, 6676 of them from the SRAM model``. Nothing else
failed at the ports.

4. Not checked
==============

Sign-off's mutant and gate-level checks were not run. The mutants were
applied by hand, and the Verilator run with the wrapper's assertion still in
stops at that assertion, 5 ps before the model's rule. A four-state run that
fails only through the clock rule now exits with status 0 and ``BENCH FAIL``
as its last line, which the project's scripts judge. The lane runs, the
bank activity count, the ECO revision's bench and the scan shift simulation
were not repeated.
