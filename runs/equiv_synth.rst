==========================================
Equivalence of the synthesized netlist
==========================================

1. Result
=========

The synthesized netlist of the second top-level run was proved equal to the
RTL by ``make equiv-synth``, with both clocks listed, ``scan_en`` held at 0
and the scan outputs removed from both sides. The proof took about 25 s on
four threads, and synthesis and proof together 42 s.

::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode
    replace, with registers free (not paired one to one), assuming inputs held at
    constants: scan_en=0; the run starts from a reset ... boxes, compared at their
    pins alone: 8

2. Cause and fix
================

The first job named no reset and compared every x of the reference
strictly. It ran for about 10 minutes and ended without an answer:

::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was
    found; name the reset, which may be rst_core_n=0, rst_reg_n=0

A job that paired the registers one to one failed at once, because the
netlist drops 20 unread register bits that the reference keeps. The
reference also holds x values (a read of ``lane_result`` past its end in
``rtl/beam_buffer.sv``, line 139, and two constant selects), which a strict
comparison cannot pass.

The job now starts both designs from both resets held for four cycles and
lets an x of the reference take any value. The table compares the attempts.

+------------------------------------------+-----------------+----------------+
| job                                      | verdict         | time           |
+==========================================+=================+================+
| mode replace, no reset, strict x         | inconclusive    | about 10 min   |
+------------------------------------------+-----------------+----------------+
| registers paired, strict x               | inconclusive    | under 1 min    |
+------------------------------------------+-----------------+----------------+
| mode replace, both resets, x free        | equivalent      | about 25 s     |
+------------------------------------------+-----------------+----------------+

3. Not covered
==============

The proof compares function only, from reset, so glitches on clocks and
resets and the crossings are not judged (control_rule off). The placed
netlist, with scan stitched, has not yet been proved; ``make equiv`` runs
that job on ``build/sabha_bf/3_place.v``. A deliberately broken netlist (one
NAND gate turned into an AND gate) was shown to fail the same job with
NOT-EQUIVALENT (exit 1).
