.. ==========================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ==========================================================================

==============================
Sabha-BF Design Review Record
==============================

------------
1 Findings
------------

The specification was reviewed in its first form, before any design work,
against the requirements alone, by working concrete cases through it and
recomputing its budgets. Findings R1 to R11 come from that review. Findings
S1 to S4 come from the same kind of review of the later architecture
changes, and finding P1 from the review of the power recovery plan of
release 1.1. Findings M1 to M5 come from the review of the release 1.2
plan, which puts spare cells in the base, sets the revision field in metal
and makes the ECO revision a change of metal alone. Findings H1 to H6 come
from the review of the release 1.3 plan, which adds a capture mode, times
the scan enable at sign-off and compares the hand-off views as a chip uses
them. Findings G1 to G5, on the 100 MHz grade of release 2.0, are in
section 1.1, and findings T1 to T5, on the recovery of release 2.1, in
section 1.2. Every finding below
was fixed in the Sabha-BF Receive Beamformer Specification or the Sabha-BF
Interface Specification. The table gives each failing case, its severity,
the fix, and the test or run that covers it. Each result names the run that
gives it. Runs ``full-4``, ``full-5``, ``full-8`` and ``full-9`` are the
release runs of releases 1.0, 1.1, 1.2 and 1.3, each a whole sign-off from a clean checkout
that is recorded in the run table, and ``lanes`` is the CI script that
runs the bench at other lane counts.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 29 18 10

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - R1
     - high
     - Input faster than the frame jobs (saturated input, bursts at the
       rated average, or a FIFO draining after a stall) writes a stave's
       next sample over its oldest tap before the queued job has read it,
       which hits staves 23 to 31 in every snapshot with bursts.
     - A pending bit per stave holds the FIFO head, jobs are contiguous and
       never interrupted, the FIFO has 32 entries, and a free port goes to
       the FIFO head before a queued job, so a burst never lowers
       ``stave_tready``.
     - ``saturate``, ``burst`` and ``backpressure`` runs against the model
     - pass in runs full-4 and full-5: ``burst`` never lowered ``stave_tready``, and
       ``saturate`` gives 5,641 cycles a snapshot
   * - R2
     - medium
     - A free-running single-path delay feedback FFT pairs branch 0 with
       branch 7 when writes interrupt a job, and one that holds on gaps
       keeps stave 31's last outputs for a whole snapshot.
     - Job reads are contiguous, the FFT advances only on valid input, and
       it is flushed after the last job of a snapshot.
     - ``workload`` and ``burst`` runs against the model
     - pass in runs full-4 and full-5
   * - R3
     - medium
     - One curvature for all 16 subbands leaves the focusing phase about
       87 degrees wrong at stave 31 in subband 0 at a 400 kHz carrier, and a
       model written from the same rule repeats the error.
     - Each lane reloads a per-subband ``curv2`` (``g K``) with its start
       values, and the model derives the phase law from the physics.
     - model's phase-law check of a focused point target, ``zones`` run
     - pass in runs full-4 and full-5 and the model's self-checks: phase law within
       3 degrees, single curvature off by 45 degrees
   * - R4
     - medium
     - When ``LANES`` does not divide 32, an idle lane in the last pass
       writes beam 32 or above, which wraps onto beams 0 to 3, and gating it
       by the pass counter cuts off its previous pass's last words.
     - A valid bit travels with each lane's pipeline, only valid lanes are
       written, and the gate stays open for the pipeline depth.
     - RTL runs at ``LANES`` = 3 and 6 in CI
     - pass in CI (``lanes``) at 3 and 6 lanes
   * - R5
     - high
     - After a core reset alone in mid-traffic the front end resumes at
       stave 13, so every stave is rotated or staves 13 to 31 are one
       sample late, and the history holds old samples or unknowns for three
       frames.
     - The ingress discards and counts words until stave 0, and a frame
       count masks taps that hold no sample since the reset.
     - ``core_reset`` and ``order`` runs
     - pass in runs full-4 and full-5
   * - R6
     - medium
     - A core reset while the acknowledge is in the ``clk_reg`` synchronizer
       raises ``reg_ack`` during the reset with cleared read data, and a
       ``rst_reg_n`` during a request can clear the held address while the
       core uses it.
     - The held fields and the read data have no reset, a request pending
       at a core reset is performed afterwards, and the outcome of a request
       at ``rst_reg_n`` is specified as either. The clear of the ``clk_reg``
       acknowledge synchronizer first chosen here was replaced (S3).
     - ``core_reset`` and ``reg_reset`` runs, each with an access in the
       first cycle after the reset
     - pass in runs full-4 and full-5
   * - R7
     - medium
     - A ``BEAM_SPACING`` write in pass 3 at subband 8 steers beams 12 to 15
       partly the old way and partly the new, and a ``FAN_MAP`` write during
       the recombiner's reads can put one subband into two fans.
     - Working copies are taken at the preparation step, and ``FAN_MAP`` is
       copied at the start of each snapshot that the recombiner reads.
     - ``registers`` run against the model
     - pass in runs full-4 and full-5
   * - R8
     - high
     - Port 0's ``clk0``, ``csb0``, ``web0`` and ``addr0[8:2]`` are met3
       pins on the macro's west edge, so H0 and H1 against the west core
       edge could be neither clocked nor addressed.
     - Every column has a slot of at least 60 um on its west side, with a
       partial placement blockage.
     - floorplan check in CI, global route with no overflow at the slots
     - pass in runs full-4 and full-5: slots of 60.26 um, no router violation
   * - R9
     - medium
     - ``clk1`` and ``addr1[1:0]`` on the macro's outer edge cannot be tied
       flush with the die, and a channel edge 2.54 um off the 6.9 um routing
       tile overflows.
     - The core is inset by at least 5 um, and the channel edges stand
       0.8 um above a multiple of 6.9 um.
     - structure check for undriven macro pins, global route overflow
     - pass in runs full-4 and full-5: no undriven macro pin, no router violation
   * - R10
     - medium
     - The 46% was taken without the taps (about 0.06 mm2), so sign-off
       reads more, and setting ``LANES`` after the die moves the figure by a
       point.
     - Utilization is sign-off's figure of cells, taps and macros on the
       placed design before the clock tree, ``LANES`` is set before the die,
       and the core is about 6.06 mm2.
     - floorplan check in CI, first synthesis count in the run table
     - pass in runs full-4 (46.47% placed, 46.90% at sign-off) and full-5
       (46.50%, 46.89%)
   * - R11
     - medium
     - The IR drop was converted at 1.8 V (54 mV), but at ss, 1.60 V, the
       limit is 48 mV, so a grid that just met 54 mV drops about 56 mV.
     - The power corner is ss, and the grid is derived for 48 mV at that
       corner's currents.
     - sign-off IR drop at ss
     - pass in runs full-4 (0.46% on the worst rail against 3%) and full-5
       (0.38%)
   * - S1
     - high
     - A stave order error left the staves misaligned for the rest of the
       run.
     - Zero words are inserted for the missing staves of the broken
       instant, and the ingress then discards until stave 0.
     - ``order`` run
     - pass in runs full-4 and full-5
   * - S2
     - medium
     - Pings and settings were sampled at conflicting times, and a ping
       written before the first snapshot was lost.
     - One preparation step before the first beam of each snapshot decides
       ping and zone and takes every working copy.
     - ``registers`` and ``zones`` runs
     - pass in runs full-4 and full-5
   * - S3
     - medium
     - A core reset asynchronously cleared a ``clk_reg`` synchronizer whose
       output fed running logic.
     - The clear is removed, and the acknowledge may come up to three
       ``clk_reg`` edges after a core reset is asserted, as specified.
     - ``core_reset`` run
     - pass in runs full-4 and full-5
   * - S4
     - low
     - The specification allowed two readings of how long the base
       revision's wrong curvature lasts after a ping meets a zone crossing.
     - It lasts exactly one snapshot, because the curvature is taken from
       the zone table at every preparation step.
     - ``zones`` run through the next zone boundary
     - pass in runs full-4 and full-5
   * - P1
     - high
     - An SRAM clock gated to run only in cycles with an access stops right
       after the last access with ``csb0`` still taken as active, so the
       macro, which works while ``clk0`` is low, stays selected in its read
       or write phase until the next access. This follows every history
       write, the beam SRAMs' last access of a snapshot, a core reset and a
       scan-mode window, and neither the typical-only view nor the bench's
       SRAM model shows it.
     - The gate is also open in the cycle after each access, so that a
       rising edge takes ``csb0`` high before the clock stops, and it is
       held open while the core reset is asserted and in scan mode
       (specification, section 7.1).
     - Assertion in ``sram_512x32`` in every bench run, seen to fail with
       the gate enable cut to the select alone
     - pass in run full-5
   * - M1
     - high
     - Release 1.1 was placed at 46.498%, about 120 um2 below the top of
       the 45.5% to 46.5% band, and some 500 spares with their tie cells
       need 3,000 to 5,000 um2. The obvious buffers to recover lie in the
       lanes' product cones, which hold the worst setup path (0.543 ns).
     - The band holds on the placed design, with the final figure reported
       beside it. Placement no longer keeps the buffers and sizes of its
       timing-driven iterations and leaves them to the electrical repair,
       which frees about 16,000 um2, and the worst setup slack is recorded
       before and after (specification, section 9.1).
     - floorplan check on the placed base, area and slack table of the
       release run's record
     - 46.31% placed, 47.07% final, worst setup +0.526 ns (lanes' product
       stage +0.532 ns, +0.543 ns in full-5); pass in run full-8
   * - M2
     - high
     - Sized on the patch's 76 gates, the spare group would hold no
       buffers, although the ECO stage of release 1.1 needed 22 of its 98
       cells for slew and load. A metal-only change also leaves the dead
       gates loading ``ping_seen``, ``crossing_seen`` and ``curv_*_work``,
       so slew, capacitance or setup into the staging registers fails with
       nothing to add.
     - The ECO group holds 1.5 times the release 1.1 patch by kind, with
       41 buffers of drive 4 and 8, and the dead gates' inputs move onto
       spare tie nets (specification, sections 13.1 and 13.3).
     - metal-only ECO stage on the release 1.1 patch, slew, capacitance and
       timing in the ECO revision's sign-off
     - 102 spares and 26 spare buffers taken, no cell added; slew,
       capacitance and timing pass at every corner in run full-8
   * - M3
     - medium
     - A spare flop on a gated bank's leaf (the configuration bank passes
       under 0.1% of edges) is clocked only when that bank is, so an ECO
       that takes it fails equivalence. A spare report rule of tied inputs
       and open outputs fails every spare flop, whose clock and scan pins
       are live, and the do-not-touch mark on a flop stops the tree
       builder.
     - Spare flops are on the ungated ``clk_core`` tree, every spare is
       held by its placement status, and only gates and tie cells carry
       the mark. The spare report has a rule of its own for flops (D tied,
       Q only to the next scan input, clock root and gate named).
     - spare report on the routed base, seen to fail once
     - spare report pass (23 flops on ungated ``clk_core`` leaves), failed
       on a planted open input and a short kind; pass in run full-8
   * - M4
     - high
     - A model rule that every access is followed within one core period
       by a deselecting edge fails every back-to-back access (16-read
       channelizer jobs, 512-read snapshot passes), so every bench run of
       the unchanged design would fail.
     - After every rising edge of ``clk0`` that samples ``csb0`` low, the
       next rising edge must come within one core period, counted from the
       first reset on (specification, section 7.1).
     - all 11 bench runs, both SRAM clock gate mutants failing the bench
       through the model
     - 11 runs pass; mutants 27 of 30 and 19 of 20, both SRAM gate
       mutants killed by the model's rule; pass in run full-8
   * - M5
     - medium
     - The router also moves neighbouring wires and clock trunks, and the
       clock routes on met3 and met4, so a patch routed below met4 still
       changes met4 and via3 (release 1.0's ECO rerouted 395 nets by
       sign-off's count against the stage's 253). Listing those layers as
       kept would fail the frozen check, and the ECO's clock tree was never
       measured after its trunks moved.
     - The frozen comparison sets the list of changed masks, with met5 and
       via4 kept at least, the held-net route is tried once, and the clock
       report is run on the ECO database.
     - sign-off's frozen check of the ECO revision, clock report on the ECO
       database
     - met5 and via4 kept, met1 to met4 and via to via3 changed; held-net
       route tried twice and not converged; ECO clock skew 0.366 ns,
       insertion 5.101 ns; pass in run full-8
   * - H1
     - high
     - With both clock pins pulsed in one capture cycle and the crossing
       exceptions dropped, the ``clk_reg`` to ``clk_core`` paths (request
       level, held write fields, about 50) need about 4 ns of hold delay at
       ss and 1.5 ns at ff, because ``clk_reg``'s insertion is about 0.7 ns
       against ``clk_core``'s 4.7 ns, and either fix assumes no skew between
       two pins with separate sources at the chip.
     - The protocol pulses one domain per capture cycle, so a crossing's
       launching flops hold still when its capturing flops are clocked, and
       the crossings keep their 12.5 ns bound and hold exception in capture
       (specification, section 11.1).
     - sign-off's constrained, exceptions and crossings checks in the
       capture mode; the protocol in the specification and the integration
       notes
     - pass in run full-9; worst crossing in capture +2.912 ns at ss
       (``make capture-report``)
   * - H2
     - high
     - A capture mode with ``scan_en`` held at 0 leaves the scan enable
       untimed in every mode, and a test model written from it has no arcs
       on ``scan_in`` or ``scan_en``.
     - The capture mode holds only ``scan_mode`` at 1 and leaves
       ``scan_en`` free with input delays on both clocks; its pairs across
       the clocks are bound by one period, and no multicycle path is used.
     - sign-off's timing of the capture mode at every corner, the test
       model's comparison
     - pass in runs full-9 and handoff-6; ``scan_en`` setup +32.287 ns at
       ss, hold +0.275 ns at ff, to 5,852 scan flops and seven register
       clock gates
   * - H3
     - medium
     - The functional workload's 76.9 mW holds 48 mW of fixed SRAM power
       next to the feed points, while the drop peaks mid-strip in the
       logic. In shift every clock gate is open and the SRAMs are
       deselected, so the logic's power can exceed its functional share
       while the total stays lower.
     - The standard-cell parts of the shift and functional figures are
       compared with the SRAMs apart, a scaled drop is given as an
       estimate where the logic's shift power is higher, and every SRAM
       share is marked an estimate.
     - the power-by-mode table in the integration notes, each figure with
       its run (``make power-modes``)
     - run power-4: standard cells 18.1 mW in shift against 25.7 mW in
       the workload (0.71 times); in core reset 33.1 mW (1.29 times), a
       scaled drop of about 7.9 mV (estimate), listed as open
   * - H4
     - medium
     - CI runs sign-off's lock and early checks on every landing. With the
       new limits copied before the project has a ``capture`` mode, or the
       mode added before the copy, every landing fails.
     - The copy of the limits, the ``capture`` mode in both configurations
       and its SDC landed in one commit (9a0a129).
     - CI on that landing
     - the lock and early checks pass on that commit's content (run
       trial-cap-3 and the early check before it landed); CI on the
       release commit
   * - H5
     - medium
     - The block sets a hold false path and only a 12.5 ns bound on both
       reset pins, so a comparison of recovery and removal arcs has no
       removal figure on either side and holds a recovery arc against a
       bound.
     - The model's setup arc on each reset pin is compared with the
       block's recovery check in the same mode and corner, and the
       integration notes say that no removal arc is modelled and that the
       chip times reset release to the 12.5 ns bound.
     - the hand-off timing model comparison
     - the written reset arcs were optimistic by up to 4.4 ns at ss (run
       models-1) and are now rewritten from the block's checks; pass in
       run handoff-6
   * - H6
     - medium
     - The hand-off GDS holds the SRAM macro's own sub-cells and generic
       via cells written by the flow. A rule that every structure not
       named after a kit cell be unique to the block fails on the macro's
       cells, and generic via names collide between blocks at a chip merge.
     - Kit and SRAM macro structures equal their installed layouts, and
       every structure that the flow writes is named ``sabha_bf_*`` where
       the flow writes its GDS, so the signed-off and handed-over GDS are
       one file.
     - the chip-context GDS check, seen to fail once (run chip-1)
     - 14 via cells renamed, 380 cells equal to their installed layouts;
       pass in run handoff-6

1.1 Speed Grade, Release 2.0
============================

Findings G1 to G5 come from the review of the release 2.0 plan, which adds
a 100 MHz grade of both revisions in the mode ``func100`` as a drop-in for
the chip, with the testbench unchanged. The plan was read against the
limits with the new mode, the constraints and sign-off configurations, the
clocking, ECO and floorplan sections of the Sabha-BF Receive Beamformer
Specification and the register map of the Sabha-BF Interface
Specification, with the figures of release 1.3. The table has the columns
of the one above. Run ``full-11`` is the first whole sign-off of release 2.0,
and ``ci-15`` and ``ci-16`` are the CI runs of the landing that added
``func100``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 29 18 10

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - G1
     - high
     - A list of open items in the testbench folder beside
       ``signoff/pending`` makes sign-off refuse to run, because it takes
       two lists as a fault. A mutant survivor listed as an open item while
       the mutant bars are met fails as a row under which nothing fails,
       and a row left open fails the release run.
     - ``signoff/pending`` stays the only list. Survivors within the bars
       are named in the README and the run record, each with the test that
       would catch it, and only a missed bar stands in the list, where it
       holds the release.
     - sign-off's lock and pending checks on every landing, the release
       run
     - passed: sign-off's lock check in ``ci-15`` and ``ci-16``, and
       SIGNOFF PASS with ``--release`` in ``full-11`` with the two open
       items of ``signoff/pending`` under keys of the project's own. The
       mutant bars were met (27 of 30, 19 of 20), and the four survivors
       are named in the README.
   * - G2
     - high
     - The sign-off configurations gave the ``scan_*`` port budget and the
       reset pins' crossing scheme only for ``func``, ``shift`` and
       ``capture``. A ``func100`` mode added alone fails CI's early check,
       which finds no input budget on the scan ports, and the crossings
       check, which finds the reset pins without a scheme. The 2.5 ns scan
       budget of ``func`` would also disagree with the constraints' fifth
       of 10 ns.
     - The commit that added ``func100`` (fadb161) also gave the scan ports
       a budget of 2 ns in that mode and added ``func100`` to the modes of
       the reset crossing entry.
     - CI's early check on that landing, the crossings check of the first
       whole sign-off
     - early check passed on that commit (lock, constrained, exceptions and
       sdc) and in ``ci-15``; crossings passed in ``full-11``
   * - G3
     - medium
     - ``beam_tready`` took 3.65 ns from the pin to the output registers'
       enable and 0.36 ns of setup at 80 MHz. At 10 ns the budget of
       10 - 5.5 - 0.35 ns leaves 0.14 ns for the clock term, against
       0.88 ns in release 1.3, so the clock bounds cannot be derived again
       and the port path fails.
     - The path is shortened cycle-exactly to about 2.2 ns or less before
       the bounds are derived, and the insertion delay may have to come
       down.
     - placed and routed ``func100`` timing of ``beam_tready``,
       ``make clock-report`` with the new bounds
     - path shortened to one gate, 2.10 ns from the pin with 0.42 ns of
       hold delay, +0.662 ns in ``func100`` (``full-11``); the bounds
       derived from it, 0.35 ns and 3.5 ns, are missed by the tree
       (0.385 ns, 5.227 ns) and listed in ``signoff/pending``
   * - G4
     - medium
     - The ECO provision's held registers (``zone`` to ``crossing_seen``)
       had 2.57 ns of setup slack at 80 MHz, about 0.07 ns at 10 ns against
       the 1 ns kept for the patch. The window around them is at 59.1%
       density, so sizing inside it cannot recover the difference.
     - The RTL of the path is changed cycle-exactly, with the decision
       taken earlier in the last beam period or split over two cycles, and
       the provision is reported in ``func100`` at placement.
     - provision report at placement and on the routed base, the metal-only
       ECO and its sign-off
     - next count and zone above registered a cycle ahead; 2.35 ns at
       placement and 2.52 ns on the routed base, density 58.7%; the
       metal-only ECO signed off in ``full-11``
   * - G5
     - medium
     - ``CARRIER`` counts in subband spacings and ``ZONE_BOUNDARY`` in
       snapshots, and both follow the stave rate. At 250 kS/s the spacing
       is 15.625 kHz, so 400 kHz is 25.6 units and has no setting, and a
       snapshot is 64 us. A grade that changed only the clock would steer
       and focus wrongly at the rate it is meant for.
     - The interface specification gives the units of ``CARRIER``,
       ``ZONE_BOUNDARY``, ``RANGE`` and the beam and curvature phases as
       functions of the stave rate, with the carriers that each rate can
       express. The integration notes make the reprogramming a software
       change that goes with the rate.
     - the integration notes' section on the grade, the interface
       specification's register map
     - written (Sabha-BF Interface Specification, section 6.1, Sabha-BF
       Chip Integration Notes, section 11.1)

1.2 Recovery of the Grade, Release 2.1
======================================

Findings T1 to T5 come from the review of the release 2.1 plan, which
recovers power and area on the 100 MHz grade as a drop-in for the same
chip: the core reset's power at its cause, the placed utilization back into
the band, and a clock trunk for the grade's clock term, with the testbench
unchanged. The plan was read against the limits, the reset, clock gate,
SRAM wrapper and clock tree sections of the Sabha-BF Receive Beamformer
Specification, the integration notes on power by mode and clock balance,
the RTL of the gated units, the bench's reset sequences, the floorplan
check and the figures of release 2.0 (runs full-11 and power-5). Run
full-12 is the release run of release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 29 18 10

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - T1
     - high
     - The bench asserts ``rst_core_n`` from time zero, and sign-off
       simulates the netlists from random starts and all ones, so a
       register takes its asynchronous reset only at a clock edge. A
       configuration gate shut for the whole reset leaves the
       configuration registers at their start values, an SRAM gate shut
       in reset misses the deselecting edge after a reset in mid-access,
       and a window counted by registers without reset can start shut.
     - Every register takes its reset in every simulated start, and a
       selected SRAM is deselected by an edge after the reset. The SRAM
       select register has no reset, and each datapath and lane gate is
       opened in reset only while one of its registers with a reset
       differs from its reset value, which no start can avoid. The
       configuration gate stays open in reset.
     - the bench on the RTL and both netlists from every start
       (sign-off's bench and gatesim checks), the ``core_reset`` and
       ``job_reset`` runs, the four-state reset check, the wrappers'
       assertions
     - passed in ``full-12``: bench 15 of 15 on the RTL, gatesim 22 of 22
       on both netlists from three random starts and all ones, the
       four-state reset check, and the ``core_reset`` and ``job_reset``
       runs; each new assertion was seen to fail on a copy with its gate
       held open in reset
   * - T2
     - high
     - Idle has all 15 gates shut (58.9 mW at 10 ns), so a reset state
       no higher than idle needs every gate shut, while the configuration
       gate serves registers that the first rule keeps clocked.
     - The target is the workload's power at the same period (85.0 mW at
       10 ns, 77.8 mW at 12.5 ns), so that the reset sets no peak. What
       stays above idle is given gate by gate with its reason.
     - ``make power-modes`` at 10 and 12.5 ns, the reset state's drop
       scaled from the workload's
     - met: core reset 62.2 mW against the workload's 83.3 mW at 10 ns,
       59.5 against 76.5 mW at 12.5 ns (runs power-6 and power-7); 4.6 mW
       above idle, all from the configuration gate; drop in reset about
       2.7 mV, an estimate
   * - T3
     - high
     - The chip balances its clock against the block's insertion delay. A
       trunk that meets the term by a lower insertion moves every port
       path against neighbours built for release 2.0, which sign-off's
       port budgets, timed from the block's own tree, do not show.
     - The insertion moves, and the integration notes give the mean
       ``clk_core`` arrival at ss, tt and ff of both releases and say
       that the chip balances its tree to the new models.
     - the hand-off model comparison, the integration notes' clock
       section
     - the insertion moved by 1.6 ns at ss; the models of ``handoff-8``
       carry it, and the integration notes, section 2, give both
       releases' arrivals
   * - T4
     - medium
     - The floorplan check measures the utilization on the placed
       database, after placement repair and before the tree, so sizing
       after routing and repair after the tree cannot reach the band.
     - Every step is judged by the placed figure. The levers at placement
       are synthesis with the floorplan's wire loads and placement
       repair's margins derived from the limits; sizing after routing is
       reported against the final figure.
     - the floorplan check on the placed database in CI and the release
       run
     - placed 46.49%, inside the band, 373 um2 below its top, final
       47.41% (``full-12``)
   * - T5
     - medium
     - With a miss kept in ``signoff/pending``, the clock report and the
       floorplan check end OPEN, so every own check cannot pass when the
       plan's fallback is used. The 80 MHz reset figure of 98.9 mW was
       release 1.3's.
     - Own checks pass, or end OPEN only on a listed row. The 12.5 ns
       baseline is measured on release 2.0 with the ``func`` constraints.
     - the release run's own checks, the baseline of the run record
     - passed: every own check of both revisions passed in ``full-12``
       with ``signoff/pending`` empty; the 12.5 ns baseline is run
       base-21-p125 (reset 98.9 mW, workload 77.8 mW)

1.3 Verification With the Bench Open, Release 2.2
=================================================

Findings V1 to V5 come from the review of the plan that answers the
verification gaps of release 2.1 with the bench no longer locked: every
mutant survivor and gate enable answered by a test or a proof, the
unreached branches, the grade's handshake in the bench, the bench's exit
status and the focus sequencer's proof against release 1.3. The plan was
read against the requirements, the bench and its run list, the sign-off
configurations and sign-off's rules for benches, coverage and mutants, the
port trace script, the gate enables of the SRAM wrapper, ``rotation_array``
and ``channelizer`` in their first and final forms, and the record of
release 2.1 (runs full-12 and recovery-1).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 29 18 10

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - V1
     - high
     - The lock held release 1.3's ``tb/`` with its notes, which list eleven
       runs and a latency checked at the rated clocks. A twelfth run, a
       10 ns latency check or a nonzero exit status makes those notes wrong,
       and correcting them fails the lock check on every landing.
     - The lock holds the limits alone, and ``tb/README.rst`` is brought up
       to date with the new runs.
     - ``signoff lock`` and CI on the first landing
     - ``signoff lock`` passes with the twelfth run and the new bench notes
   * - V2
     - high
     - A new test that fails on release 2.1's RTL cannot both stay in the
       bench and let the release ship on release 2.1's layout. While it
       fails, sign-off's mutant check cannot judge, the trace script does
       not record its run, and ``--release`` allows no open item.
     - A failing new test is a found fault. It is listed in
       ``signoff/pending``, release 2.2 stops there, and the fix is a later
       functional change. The mutant draws are made on a scratch copy of
       the design description without that run.
     - the bench, coverage and mutant checks of the job's runs, the whole
       sign-off run or the listed miss
     - the case occurred: the stress run's last phase fails on release
       2.1 (register port, read raised as soon as ``reg_ack`` is low after
       a read repeated over a core reset). Listed, release 2.2 not made;
       draws on a scratch copy without the stress run (runs vmut-s0 to
       vmut-s3)
   * - V3
     - medium
     - With a lane gate's reset flag stuck at 0, a bench that starts from
       zeros and a proof from reset see nothing, yet the lane's registers
       never get the edge that a reset from a random start needs, which is
       the case that sign-off's gate simulations run.
     - The probe runs from zeros, three random starts and all ones. A
       mutant is counted apart only when a proof shows no port change from
       any start held in reset.
     - ``make gate-enable-probe`` in ``make checks``, seen failing once
     - the flag and marker mutants stuck at 0 are caught only from random
       start 2 (mutants 13, 40, 43, 46 of run probe-final); the probe failed
       on a copy without the gate assertions
   * - V4
     - medium
     - The capture-valid flag takes ``read_valid``, which the reset clears,
       at the edge that the reset synchronizer gives in reset, so no
       functional test sees its lost reset, and a proof that cuts
       ``channelizer_fir`` leaves its input free and fails.
     - A proof at ``channelizer`` level with ``u_fir`` not cut, from reset,
       or the survivor listed with that reason.
     - the equivalence proof of the mutated ``channelizer``
     - undecided at ``channelizer`` and at ``sabha_bf`` level (run
       mutant-proofs-1, up to 1,554 s); listed with its reason
   * - V5
     - medium
     - The first and final forms of the enables have different ports, and
       the datapath enable changed in reset: ``advance || (!rst_n &&
       flags)`` against ``rst_n ? advance : |flags``, which differ whenever
       ``advance`` is high in reset.
     - Compare the forms where their ports match, from reset and with
       ``rst_n`` held high, state the difference in reset, and keep the
       rewrite listed as a change of design after a mutant result.
     - the equivalence runs of both forms in the record
     - equal from reset for ``rotation_lane``, ``rotation_array`` and
       ``channelizer`` (run mutant-proofs-1). ``advance`` is made of
       registers that the same reset clears at once, so the two enables
       differ only where a simulator takes the clear at the next edge,
       where the ``channelizer`` proof stayed undecided

1.4 Register Port Fix, Release 3.0
==================================

Findings W1 to W10 come from the review of the plan that fixes the
register port fault of run verification-1 at its cause and ships it as a
metal-only change of both revisions on release 2.1's base layers, or, where
the spares cannot carry it, as an all-layer release 3.0. The all-layer
route was taken (run record port_fix_1.rst). The plan
was read against the requirements, the register port RTL, sections 5 to 8
of the interface specification, the integration notes on the master's
wait, the spare plan and its kinds, the spare flops' clock and scan
stitching, the ECO make rules and sign-off configurations, and the pending
list.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 29 18 10

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - W1
     - high
     - Make applied every patch in ``eco/`` to the ECO copy alone and
       rebuilt the base from ``rtl/`` through the whole flow, so a fix in
       ``rtl/`` re-places the base on every layer, a fix in ``eco/`` alone
       leaves the signed-off base failing, and a base ``ID`` patch clashes
       with the ECO's revision patch.
     - ``rtl/`` and the base build through routing stay release 2.1's,
       held by recorded hashes. Two metal-only builds with named patch
       lists (fixed base, fixed ECO), sign-off's base configuration on the
       fixed base, ECO checks for both.
     - ``make base-hashes``, sign-off and ``eco-checks`` of both revisions
     - the metal-only builds were made with named patch lists (runs eco-
       fix-2, eco-eco-2). Release 3.0 builds the fixed ``rtl/`` through the
       whole flow, so the base's hashes and the fixed base's configuration
       were dropped with that route
   * - W2
     - high
     - The ``clk_reg`` side cannot see a core reset, so the fix needs new
       ``clk_reg`` state with a reset. No spare group is anchored on
       ``u_register_port``, the nearest island holds one ``sdfrtp_1``, and
       a spare flop sits on a ``clk_core`` leaf.
     - The route is decided first from a spare report. The fix needs one
       flop with a reset, which the registers island holds about 100 um
       from the port.
     - the spare report and decision in the record, the clock report of
       both trees after the move
     - one reset spare within reach (``spare_registers_10``, 104.7 um,
       nearest ``clk_reg`` leaf 104.7 um); clock trees in bounds after the
       move (``clk_reg`` skew 0.050 ns). The port's reset branch missed the
       slew limit at sign-off, 0.7507 and 0.7863 ns (runs fix-el-1, eco-
       el-1), which sent the fix to release 3.0
   * - W3
     - high
     - Dropping ``!ack_sync`` from the idle condition alone acknowledges
       the next request on the stale acknowledge with the repeated read's
       data, and after ``rst_reg_n`` the port is idle only once the core's
       acknowledge has fallen.
     - ``reg_ack`` falls no earlier than the second edge after the request
       level falls, so that no stale acknowledge can follow, and the port
       is idle once ``reg_ack`` is low. The new flop is cleared by the
       port's reset.
     - the stress run at 12.5 and 10 ns, the timed check, seen failing on
       release 2.1's port
     - the timed check proves the fixed port at both grades and fails on
       release 2.1's (run port-timed-1); the stress run passes at 12.5 and 10
       ns on both revisions (run full-14)
   * - W4
     - medium
     - The stitching's rules run only when chains are stitched, not in a
       metal ECO, and a spare taken from a ``clk_core`` chain must be
       bridged out of it.
     - The ECO stage checks the final database by the same rules, bridges
       the donor chain and inserts the flop into a ``clk_reg`` chain.
     - the scan shift simulation and the chain rule check of both
       revisions, the test models made again
     - all nine chains shifted on both metal-only revisions with the chain
       rules checked (eco-fix-2, eco-eco-2); in release 3.0 the flop is
       stitched by the flow, and the scan shift and test models come from the
       release run (run full-14)
   * - W5
     - medium
     - A wait counted in ``clk_reg`` edges and sized at 10 ns fails at
       12.5 ns, and a new crossing is not named in the constraints.
     - The bound of two crossing wires and four core periods (75 ns at
       12.5 ns) under two ``clk_reg`` periods is derived in the interface
       specification, section 5. The fix adds no crossing: the new flop
       reads and feeds ``clk_reg`` registers alone.
     - sign-off's crossing check in all four modes, the timed check at
       both grades
     - the timed check holds at 12.5 and 10 ns; the crossing check names the
       same twelve crossings (run full-14)
   * - W6
     - high
     - The ECO stage stopped on an added register and on a clock change,
       and sign-off's frozen clock tree covers its sinks, so a spare flop
       moved to ``clk_reg`` fails both.
     - The ECO stage maps a register onto a named spare flop, moves its
       clock pin and restitches, and both configurations list that flop
       alone under the frozen table's ``except`` with the reason.
     - sign-off's frozen and timing checks of both revisions, the ECO
       stage's own check
     - the extended stage mapped, moved and restitched the flop, and sign-
       off's frozen check passed with it under ``except`` (fix-el-1, eco-
       el-1); not needed in release 3.0
   * - W7
     - high
     - The release bars allow nothing open, while the gate enable probe
       failed on nine lane mutants, and a ``ZONE_COUNT`` case cannot be a
       new run.
     - The lane mutants are caught by a check written from the clock
       gating rules, and the ``ZONE_COUNT`` case goes into the stress run.
     - the gate enable probe and the stress run of both revisions
     - the lane gate idle check catches the nine (run probe-4); the
       ``ZONE_COUNT`` case is in the ``zone_sweep`` case of the stress run
       and a copy without the limit fails it (run trace-23)
   * - W8
     - high
     - The base's configuration had no ``[frozen]`` table, and the ECO's
       revision patch rewrote the line that a base ``ID`` patch would.
     - The fixed base's configuration has a ``[frozen]`` table against
       release 2.1's routed base, and each revision applies one revision
       patch of its own.
     - sign-off of the fixed base, make on a clean checkout
     - each revision applies one revision patch of its own; the ECO
       revision's configuration keeps its ``[frozen]`` table against the new
       base (run full-14)
   * - W9
     - medium
     - The port trace record holds digests only and every run reads
       ``ID``, and the ECO trace check had the old ``ID`` values built in.
     - Traces made again from release 2.1's RTL and compared field by
       field with both revisions', then recorded anew with the stress run.
     - the trace comparison, the port trace and ECO trace checks
     - release 2.1 reproduced and both revisions compared field by field (run
       trace-23); records of all twelve runs, which release 3.0's base gives
       again (run trace-30)
   * - W10
     - medium
     - The idle condition also governs capture after ``rst_reg_n``, and
       short or overlapping resets can leave a stale acknowledge; the
       proof of the acknowledge synchronizer's first stage held only for
       the old idle condition.
     - The timed check covers ``rst_reg_n`` alone, short pulses of either
       reset and overlapping resets at both grades, and the proof is
       repeated on the fixed port.
     - the timed check, the repeated survivor proof
     - covered by the timed check, which also catches the seed 3, mutant 16
       survivor on the fixed port (run port-timed-1)

-----------------------------
2 Changes After RTL Freeze
-----------------------------

The RTL was frozen for release 1.0. The changes below were made after the
freeze for release 1.1, and the reason for each is sign-off's power report
of the routed base (run power-0 of the power recovery record), which gave
96.9 mW against the goal of 85 mW. Each change keeps every port's cycle
trace, and the netlist of each is proved equal to its RTL.

.. list-table::
   :header-rows: 1
   :widths: 18 34 22 26

   * - Change
     - Reason in the power report
     - Commits
     - Covered by
   * - Clock gate in each SRAM wrapper, open for each access, the edge
       after it, the core reset and scan mode
     - The SRAM view charges ``clk0`` energy at every edge, selected or
       not, 17.8 mW for eight macros that are accessed in 8.5% to 41.6% of
       cycles.
     - 2922b80
     - Port trace of all 11 runs, the wrapper's assertion (finding P1),
       the ``scan_mode`` run; pass in run full-5
   * - Clock gates for the configuration and zone registers (a write
       access or the core reset) and for the stave FIFO's entries (a push)
     - 1,533 flops on the ungated tree, loaded in under 7% of cycles, drew
       4.5 mW, and their part of the clock tree more.
     - 1dcfff8, d28c83b
     - Port trace of all 11 runs, the ``registers``, ``core_reset`` and
       ``saturate`` runs, scan shift through all nine chains; pass in run
       full-5

For release 1.2 the revision field of ``ID`` was moved onto eight placed
tie cells (commit f78d2a9), so that a revision is a change of metal. The
base still reads 0x5AB00301, so its port trace is kept, and the change is
covered by the port trace of all 11 runs and the equivalence of the
netlist with its RTL, which pass in run full-8.

For release 3.1 the stave ingress pushes a stave 0 that waited out the zero
words after an order error only once the FIFO has room (commit 156cbd1).
Before, the zero words could fill the FIFO with every stave pending, and the
waiting stave 0 was written over an unread entry. The change is covered by
the ``order_full`` case of the stress run, which fails on release 3.0's
ingress, by ``make ingress-proof``, which proves from reset that no push
meets a full FIFO, and by the port trace of all 12 runs, which the fix leaves
unchanged (run trace-31).
