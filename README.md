# Sabha-BF

Sabha-BF is the focused cross-array receive beamformer of a wideband
Mills-cross sonar processor. It takes 32 staves of complex baseband at
200 kS/s each on an AXI4-Stream, splits each stave into 16 subbands with a
64-tap polyphase channelizer and a 16-point FFT, forms 32 receive beams in
every subband with chirp-z steering and range-zone focusing, and sums the
subbands by transmit fan into 128 pencil beams per snapshot on a second
AXI4-Stream. It is one flat sky130hd block (`sabha_bf`) at 80 MHz, with a 100 MHz grade, three
rotation lanes, about 40,000 standard cells and eight 512x32 SRAMs, on a 5:1
die of 5,564.40 x 1,112.88 um. It ships in two revisions: the base, and the
functional ECO in which a ping start outranks a zone crossing. The base
carries spare cells, and the ECO revision differs from it in metal alone.

![Routed layout](doc/sabha_bf_layout.png)

The picture is the routed base of release 3.1, drawn by the flow
(`flow/final_image.tcl`): the history and snapshot SRAMs stand in the west
columns, the beam SRAMs in the east column, and the lanes and the focus
sequencer in the middle.

## Status

**Release 3.1 fixes a fault of the stave ingress.** After a stave order error the ingress inserts zero words for the rest of the instant, while the word taken at the next edge waits in its input register. With every stave pending, those zero words filled the FIFO, and release 3.0 then wrote a waiting stave 0 over an unread entry, so one stave 0 sample was lost and another delivered twice. In `rtl/stave_ingress.sv` that stave 0 now waits, with `stave_tready` low, until the FIFO has room (interface specification, section 3.1). The base was built from `rtl/` through the whole flow, on release 3.0's floorplan, spare plan and ECO provision, and the ECO revision is made in metal alone on it. `ID` keeps release 3.0's values (`runs/ingress_fix_1.rst`).

Release run `full-15` (`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of ad1fc4b) passed 29 of the base's 30 sign-off checks. The record check failed, because release 3.0's record held 29,926 excepted endpoints against the new layout's 29,930, and the record takes endpoint counts only exactly. The record of both revisions was renewed from the same layouts (runs `rec31-base`, `rec31-eco`), and the base's whole sign-off was run again on a build whose synthesis netlist, routed DEF and final netlist are identical by hash to `full-15`'s: **SIGNOFF PASS for `sabha_bf`** (30 checks, `--release`, run `sig31-base`) in `func`, `func100`, `shift` and `capture`, with the same figures as `full-15`. `full-15`'s own checks of the base passed (scan shift of all nine chains, the inverted scan gate, the reset X-check, the port trace of 12 runs, the clock report, the capture report, the ECO provision on the routed and the placed base, the spare report, the floorplan check, the power report, `make bench-100` and the latency test at 10 ns, path classes, lane wires, toggles, the sequencer, recombiner and ingress proofs with their broken copies, the mutant and survivor proofs, the timed check of the port with its failing inputs) but the gate enable probe, which fails: two of its 88 mutants in the channelizer datapath gate's reset terms were neither caught nor proved, because their two-way proofs of the channelizer ended inconclusive at their 1,500 s budget, in `full-15` and again alone in run `probe-6`, where run `probe-5` had proved both on release 3.0's identical channelizer. `signoff/pending` lists it.

Run `full-15` was stopped when it began the ECO revision's sign-off, since a second whole sign-off was then running: the ECO revision had been built from the same base on the build of run `sig31-base`, with the same patches, and its synthesis netlist, routed DEF and final netlist are identical by hash to the ones `full-15` had just built (its GDS differs in 2,424 bytes, as the write time is stored in every structure; not compared further). On that build the ECO revision gave **SIGNOFF PASS for `sabha_bf-eco`** (31 checks, `--release`, run `sig31-eco`), and its own checks passed (runs `ecochecks31m` and `ecochecks31b`: equivalence of the final netlist with the patched RTL; spares taken, dead gates and tie moves as predicted; ECO trace of 12 runs; scan shift; inverted scan gate; clock report with the tree frozen; capture report; `make bench-100`; the latency test and the reset X-check; the GDS layer comparison, in which mcon, met1 to met4 and their vias differ and every other layer is identical; spare route). The hand-off views of both revisions were made on that build and `make handoff-check` passed (run `handoff-10`).

The verification of release 3.1 follows. Runs are named in `runs/runs.csv`.

| item | base | ECO |
|---|---|---|
| bench, 12 runs at 12.5 ns | 12 of 12 pass; the stress run also drives the `order_full` case, which fails on release 3.0's ingress (run `full-15`) | 12 of 12 (run `sig31-eco`) |
| bench at 10 ns (`make bench-100`), handshake latency at 10 ns | 12 of 12; latency pass (run `full-15`) | 12 of 12; latency pass (run `ecochecks31m`) |
| gate simulations, synthesis and final netlists, three random starts and all ones | 24 of 24 (run `full-15`) | 24 of 24 (run `sig31-eco`) |
| lines, branches | 100%, 100%, three recombiner branches excluded by `make recombiner-proof` (run `full-15`) | 100%, 100% (run `sig31-eco`) |
| mutants, default draw | 27 of 30, 20 of 20 (run `full-15`) | 27 of 30, 20 of 20, the same three survivors (run `sig31-eco`) |
| stave ingress proof | proved without a bound: no push into a full FIFO, no word lost from the input register; release 3.0's ingress and two broken copies fail it (`make ingress-proof`, run `full-15`) | ingress unchanged by the patch |
| timed check of the register port | proved at 12.5 and 10 ns over every clock phase, free resets and crossing wires up to one core period (run `full-15`) | the same port |
| port cycle trace | all 12 runs of release 3.0's record unchanged by the fix (run `trace-31`); the stress run recorded anew with the new case, the other 11 digests unchanged (run `trace-32`); check passes (run `full-15`) | 12 runs against its own record; against the base only `ID`, zones snapshot 9 and the stress run's settings case (run `ecochecks31m`) |
| gate enable probe | fails: 88 mutants, 83 caught, 3 proved, 2 undecided (channelizer proofs out of their 1,500 s budget; runs `full-15`, `probe-6`); the two proofs pass alone at 1,950 s (run `probe-7`) | lanes unchanged by the patch |

The survivors of the default draw on the base are 1 (subband clear, proved to change no output), 3 (the capture-valid flag without reset, listed: the equivalence tool gives no answer) and 10 (lane 1's gate test enable inverted, caught by `make scan-gate-inverted`). Mutant 107, the write grant with bit 3 of the stave inverted, which survived the default draw of releases 2.1 and 3.0, is now caught by the stress run's `order_full` case, where every stave is pending. None is in the stave ingress.

Release 3.1 is commit e07f75f, whose build inputs are those of ad1fc4b, on which run `full-15` ran, and whose sign-off record runs `sig31-base` and `sig31-eco` used; later commits change only documents, records and this README. Release 3.0 is commit d57d18c (run `full-14`), release 2.1 commit f9849f4 (run `full-12`), release 2.0 commit 01f9e00 (run `full-11`), release 1.3 commit bf1e75a (run `full-9`), release 1.2 commit cd30a65 (run `full-8`), release 1.1 commit dc7b8ff (run `full-5`) and release 1.0 commit 8ec9d79 (run `full-4`), and each still builds as it did. RTL freeze is at commit a620a94, and the ECO is a set of patches in `eco/` applied by make to a copy. The patches of the metal-only register port fix that release 3.0 left unused are kept in `eco/port_fix_metal/`, outside the build and CI; their rules run at commit 14c8b4b. `doc/integration.rst` gives what chip integration needs, and its section 11 the grade.

Release 3.1 places every cell again, so the chip takes its new abstract, timing models and GDS. The die, core, pins, pin order, strap ends, SRAM places, port budgets and modes are those of release 3.0, and the mean `clk_core` arrival at ss is 3.509 ns against release 3.0's 3.608 ns (`make clock-report`).

The table gives each target of the specification against the measured figures of both revisions in releases 3.0 and 3.1. Release 3.1 figures come from run `full-15` for the base and from runs `sig31-eco`, `ecochecks31m` and `ecochecks31b` for the ECO revision, release 3.0 figures from run `full-14` for the base and from runs `eco14` and `ecochecks14` for the ECO revision, unless another run is named. Runs are listed in `runs/runs.csv` and recorded in `runs/*.rst`, release 3.1's in `runs/ingress_fix_1.rst`.

| target | specification | 3.0 base | 3.0 ECO | 3.1 base | 3.1 ECO |
|---|---|---|---|---|---|
| core clock, 80 MHz (`func`) | setup at ss, 1.60 V, 100 C, 0.35 ns uncertainty, 5% derate | +2.930 ns | +2.930 ns | +2.919 ns | +2.919 ns |
| core clock, 100 MHz (`func100`) | the same at 10 ns | +0.430 ns (channelizer filter product) | +0.430 ns | +0.419 ns | +0.419 ns |
| hold | 50 ps uncertainty, at ss and ff, every mode | +0.130 ns (ff), +0.410 ns (ss) | +0.130 ns (ff) | +0.134 ns (ff), +0.396 ns (ss) | +0.133 ns (ff) |
| register clock | 25 MHz, asynchronous; crossings and reset pins bound by one core period | met, the same twelve crossings | met | met, the same twelve crossings | met |
| scan shift | 20 MHz, full scan | setup +3.225 ns, hold +0.130 ns, all nine chains shift | +3.202 ns, +0.130 ns | setup +3.665 ns, hold +0.134 ns, all nine chains shift | +3.665 ns, +0.133 ns |
| scan capture | 20 MHz, `scan_mode` 1, one clock domain a cycle | +3.225 ns, +0.130 ns | +3.202 ns, +0.130 ns | +3.665 ns, +0.134 ns | +3.665 ns, +0.133 ns |
| scan enable | settles within one tester period less its input delay | +33.778 ns (ss), hold +0.318 ns (ff), 5,891 flops (`make capture-report`) | +33.773 ns, +0.318 ns | +33.666 ns (ss), hold +0.239 ns (ff), 5,891 flops (`make capture-report`) | +33.662 ns, +0.239 ns |
| port budgets | stave 4.5 ns, beam 5.5 ns, register 20 ns, in every functional mode | met at ss, tt and ff in all four modes; port skew 0.130 ns | met | met at ss, tt and ff in all four modes; port skew 0.125 ns | met |
| clock tree, 80 MHz bounds | skew 0.65 ns, insertion 6.5 ns, term 1.30 ns (specification, section 8.1) | 0.268 ns, 3.742 ns | tree frozen, 0.268 ns, 3.742 ns | 0.264 ns, 3.626 ns | tree frozen, 0.266 ns, 3.628 ns |
| clock tree, 100 MHz bounds | term S + 0.1 L of 0.70 ns, split as skew 0.30 ns and insertion 4.0 ns | 0.268 ns, 3.742 ns, term 0.642 ns | tree frozen | 0.264 ns, 3.626 ns, term 0.626 ns | tree frozen |
| mean `clk_core` arrival | balanced by the chip (integration notes, section 2) | 3.608 ns at ss (`make clock-report`) |  | 3.509 ns at ss (`make clock-report`) |  |
| outline | 5:1, 46% utilization, placed within 45.5 to 46.5% | 5.000:1, 46.48% placed | same | 5.000:1, 46.50% placed (249 um2 under the top), 47.23% final | same |
| routing layers | met1 to met4 for signals, met5 for power | met, 0 router violations | met | met, 0 router violations | met |
| static IR drop | 3% per rail, 1% of it the block's | 0.37% (5.9 mV, estimate) | 0.37% | 0.37% (5.9 mV, estimate) | 0.37% |
| throughput | at most 6,400 cycles a snapshot | 5,641 | 5,641 | 5,641 | 5,641 |
| size | about 37,000 cells, limit 74,000 | 39,615 cells from synthesis | 39,362 | 39,821 cells from synthesis | 39,631 |
| ECO size | at most 300 cells added or moved |  | 0 added, 0 moved; 142 spares taken, 17 of them buffers, 101 gates left dead, 3 tie moves |  | 0 added, 0 moved; 126 spares taken, 10 of them buffers, 108 gates left dead, 3 tie moves |
| ECO provision | density below 60%, 1 ns into the held registers | 57.9%, 3.16 ns at 10 ns; a leaf with room 72 um from the staging registers (`make eco-provision`) |  | 57.4%, 2.54 ns at 10 ns; a leaf with room 39 um from the staging registers (`make eco-provision`) |  |
| revision (`ID`) |  | 0x5AB00303 | 0x5AB00304 | 0x5AB00303 | 0x5AB00304 |
| power | workload at ss, goal 85 mW at 80 MHz | 76.0 mW (estimate) | 76.0 mW | 76.0 mW (estimate) | 76.0 mW |
| DRC, LVS | clean | clean | clean | clean | clean |
| equivalence | netlist equal to the RTL | sign-off's check passed | proved against the patched RTL | sign-off's check passed | proved against the patched RTL |
| cycle trace | base trace unchanged | new record of 12 runs (the fix) | snapshot 9 of the zones run, the stress run's settings case and `ID` | all 12 runs unchanged by the fix; the stress run recorded anew with the `order_full` case | snapshot 9 of the zones run, the stress run's settings case and `ID` |
| coverage | lines, branches | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| mutants | at least 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 |

The power by state and the cells by kind of releases 3.0 and 3.1 were not measured (`make power-modes` and `make cell-kinds` were not run on them); the tables below are release 2.0's and 2.1's.

The power of both releases by state at ss, from `make power-modes` on the
routed base (release 2.0: runs `base-21-p100` and `base-21-p125`, release
2.1: runs `power-6` and `power-7`; integration notes, section 7). The SRAM
part holds the specification's 6 mW a macro and their typical-only view's
clock energy, so every total is an estimate.

| state | 2.0, 12.5 ns | 2.1, 12.5 ns | 2.0, 10 ns | 2.1, 10 ns | 2.1 SRAMs, 10 ns | 2.1 cells, 10 ns |
|---|---|---|---|---|---|---|
| functional workload | 77.8 mW | 76.5 mW | 85.0 mW | 83.3 mW (target 94 mW) | 52.0 mW | 31.3 mW |
| idle, clocks running | 56.9 mW | 55.8 mW | 58.9 mW | 57.6 mW | 48.1 mW | 9.5 mW |
| core reset held, clocks running | 98.9 mW | 59.5 mW | 111.5 mW | 62.2 mW | 48.1 mW | 14.1 mW |
| scan shift at 20 MHz | 71.4 mW | 71.2 mW | 71.4 mW | 71.2 mW | 52.6 mW | 18.6 mW |
| leakage alone, ss / tt / ff | 0.43 / 0.14 / 0.14 mW | 0.42 / 0.14 / 0.14 mW | | | 0.14 mW | 0.28 mW / 0.2 uW / 0.5 uW |

The cells of both releases by kind, from `make cell-kinds` on the placed and
the final base (release 2.0: run `base-21`; release 2.1: the build of the
release's inputs, run `kinds-21`).

| kind | 2.0 placed | 2.0 final | 2.1 placed | 2.1 final |
|---|---|---|---|---|
| SRAM macros | 8 / 2,276,308 um2 | 8 / 2,276,308 um2 | 8 / 2,276,308 um2 | 8 / 2,276,308 um2 |
| taps | 48,332 / 60,473 um2 | 48,332 / 60,473 um2 | 48,332 / 60,473 um2 | 48,332 / 60,473 um2 |
| spares and their ties | 670 / 5,117 um2 | 670 / 5,117 um2 | 670 / 5,117 um2 | 670 / 5,117 um2 |
| port buffers | 178 / 823 um2 | 178 / 818 um2 | 178 / 823 um2 | 178 / 772 um2 |
| placement repair | 3,674 / 26,203 um2 | 2,684 / 18,982 um2 | 3,441 / 25,042 um2 | 2,927 / 20,911 um2 |
| clock tree buffers |  | 1,280 / 14,551 um2 |  | 512 / 10,859 um2 |
| clock gates | 15 / 338 um2 | 15 / 302 um2 | 15 / 338 um2 | 15 / 338 um2 |
| setup repair after the tree |  | 7,913 / 42,577 um2 |  | 7,666 / 43,272 um2 |
| hold buffers |  | 546 / 2,451 um2 |  | 349 / 1,519 um2 |
| antenna diodes and buffers |  | 129 / 395 um2 |  | 172 / 510 um2 |
| flops and latches | 5,867 / 162,124 um2 | 5,867 / 162,963 um2 | 5,867 / 161,989 um2 | 5,867 / 163,413 um2 |
| logic from synthesis | 34,394 / 243,018 um2 | 32,650 / 237,319 um2 | 34,190 / 239,027 um2 | 32,582 / 240,466 um2 |
| total | 93,138 / 2,774,404 um2 | 100,272 / 2,822,256 um2 | 92,701 / 2,769,117 um2 | 99,278 / 2,823,958 um2 |
| utilization | 46.58% | 47.39% | 46.49% | 47.41% |

Counts are cells / area.

The spares by group, from the placement stage of run `full-12`; they are
unchanged from release 2.0. Their kinds and places are given in the
specification, section 13.1.

| group | place | spares | tie cells | area |
|---|---|---|---|---|
| ECO group | beside the focus sequencer's staging registers, inside the ECO provision window | 257 | 33 | 2,502 um2 |
| ten islands | ingress, channelizer west and east, snapshot buffer, sequencer, lanes south and north, beam buffer, recombiner, register file | 33 each | 5 each | 261.5 um2 each |
| all | | 587 | 83 | 5,117 um2 |

## Building and testing

| command | what it does |
|---|---|
| `make test` | the CI test: sign-off's lock, design, bench, mutants and coverage checks, the model's self-checks, the three- and six-lane runs, synthesis and the flow through placement, the equivalence proof of the placed netlist, sign-off's early check of the placed layout and the floorplan check |
| `make final gds` | the base layout through routing, the final netlist, DEF and GDS |
| `make eco` | the ECO revision: the patches in `eco/` applied to a copy of the RTL, its synthesis, its synthesis onto the spare kinds, and the metal-only ECO stage on the base's routed database, to DEF, netlist and GDS |
| `make signoff` | both revisions from a clean checkout to GDS, the whole sign-off of each, and the project's own checks of each |
| `make checks` | the base's own checks: scan shift through all nine chains and with lane 1's gate test enable inverted (`make scan-gate-inverted`, which must break the shift), four-state reset check, port cycle trace, clock bounds of both grades, capture report, ECO provision on the routed and the placed base, spare report, floorplan, power report, the bench at 10 ns, the register latency at 10 ns, path classes, lane wires, toggle coverage by module (`make toggle-coverage`), the focus sequencer's proof against release 1.3, the recombiner hold proof and its broken copies (`make recombiner-proof`, `make recombiner-proof-bad`), the stave ingress proof and its broken copies (`make ingress-proof`, `make ingress-proof-bad`), the proofs of mutant survivors (`make mutant-proofs`, `make survivor-proofs`), the gate enable probe (`make gate-enable-probe`) and the timed check of the register port with its failing inputs (`make port-timed-check`, `make port-timed-check-bad`, `make port-timed-check-mutant`); `make signoff` runs them with `-k`, so one failing check stops none |
| `make sequencer-proof` | the focus sequencer proved equal to release 1.3's at every port from reset, by induction on the relations of its registered copies and then on the ports (`make sequencer-proof-bad` shows it failing on two broken copies) |
| `make gate-enable-probe` | every term of every clock gate enable stuck at 0, stuck at 1 and inverted in a copy of the RTL, run under the bench with the RTL's assertions from zeros, three random starts and all ones; a bound check holds each lane's gate shut while the lane has no beam and an empty pipeline; a mutant that no run catches must be proved to change no port after a reset, else the probe fails (about 30 min with GATE_PROBE_THREADS=4) |
| `make ingress-proof` | the stave ingress alone, with every stave input and `in_ready` free, proved without a bound to keep its FIFO within 32 entries, to push nothing into a full FIFO and to lose no word it has taken (`make ingress-proof-bad` shows it failing on two broken copies) |
| `make mutant-proofs`, `make survivor-proofs` | the mutant survivors of sign-off's draws that are proved to change no output, each on a mutated copy of the RTL |
| `make port-timed-check` | the register port with the register port patch proved at both grades over every phase of the clocks at 1.25 ns, free resets of either domain and crossing wires of up to one core period (`make port-timed-check-bad` must fail on release 2.1's port, `make port-timed-check-mutant` on the survivor of seed 3, 16) |
| `make path-classes` | setup and hold slack of every endpoint by unit and path class at ss, tt and ff on sign-off's parasitics of a run, in any mode (`func100` by default) |
| `make lane-wires` | length, delay, slew and slack of the broadcast snapshot word, the reload decision and the lane controls to every lane at ss |
| `make bench-100` | the 12 bench runs with `clk_core` and the SRAM model at 10 ns |
| `make reg-latency-100` | the register handshake latency at 10 ns over ten phases of `clk_reg` |
| `make capture-report` | the worst `scan_en` paths and crossings of the capture mode at ss, tt and ff, on sign-off's parasitics of the whole run (`make eco-capture` for the ECO revision) |
| `make power-modes` | the routed base's power at ss in the workload, idle and core reset at 10 ns and in scan shift, and leakage at ss, tt and ff, from simulations of the final netlist, with the share of edges each clock gate passes in each state; it fails when the workload is above the grade's 94 mW or the core reset draws more than the workload |
| `make clock-arrival` | the `clk_core` tree stage by stage, with places, arrivals and slews, from the clock pin to the sinks furthest west and east |
| `make cell-kinds` | the cells of a layout by kind (macros, taps, spares, port buffers, placement repair, clock tree, setup and hold repair, antenna cells, flops, synthesis logic) with the utilization |
| `make clock-image` | a picture of the routed clock trees alone |
| `make spare-report` | the spares and revision ties of the routed base by group and kind, checked against the plan in `flow/spare_plan.tcl`, and the scan chain lengths |
| `make power-report` | the base's power from the whole sign-off run by unit and cell kind, and the flops and SRAMs behind each clock gate with the share of edges it passes (part of `make checks`) |
| `make bank-activity` | the share of the workload's core cycles in which each large register bank loads new data |
| `make eco-checks` | the ECO's own checks: equivalence proof, spares taken, dead gates and tie moves against the patch's prediction with no cell added, removed or moved, port cycle trace against the base, scan shift, clock bounds and capture report on the ECO database |
| `make eco-gds-layers` | the ECO's GDS against the base's, flattened, layer by layer: the XOR area and shape count and the labels of each layer, the child cells' own content and the placements of cells with front-end layers; it fails when any layer below li1 differs, a layer is in one file only or a cell with front-end layers changed (`make gds-layers GDS_LAYERS_REFERENCE=A GDS_LAYERS_CANDIDATE=B` for any two files, 6 to 8 min on two revisions of this block) |
| `make handoff handoff-check` | the hand-off views of both revisions (GDS, LEF, timing models of both grades and test models at ss, tt and ff, netlist, SPEF, SDC by mode, pin order), their comparison with the routed databases over every table of every arc, the abstract's antenna figures against the layout, and a chip-context read of the GDS |

`.ci/run` calls `make test` with an empty home folder. The build goes to
`build/`, which is not committed. `SIGNOFF_FLAGS` passes `--record` or
`--release` to both sign-off runs.

The project needs these installed tools: the machine's `signoff` command,
which is the project's sign-off; the synthesis, layout, simulation and
equivalence tools named with their versions in `tools/README.rst`, which
also lists the tool of each step; Verilator, OpenROAD and KLayout; Python 3
with NumPy; the sky130A kit with sky130_fd_sc_hd and sky130_sram_macros under
`PDK_ROOT`; and the flow platform files under `FLOW_HOME`.

## Contents

| folder | content |
|---|---|
| `doc/` | specification, interface specification, integration notes, design review record |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level bench and SRAM simulation model |
| `model/` | bit-exact reference model, its self-checks and the vector generator |
| `tests/` | generated vectors (`tests/cases/`) and the project's own check scripts |
| `constraints/` | SDC by mode (functional at 80 and 100 MHz, scan shift, scan capture) and for the flow |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing, ECO, hand-off and GDS scripts |
| `eco/` | the functional ECO and the revision field as patches to the RTL |
| `tools/` | everything that names the implementation tools |
| `signoff/` | sign-off configurations of both revisions, the specification's limits, open items |
| `runs/` | run table and run records |

## Open items

- Release 3.1 is not signed off by one clean run with every own check. Its base and ECO revision each gave SIGNOFF PASS (runs `sig31-base`, `sig31-eco`) on a build identical by hash to release run `full-15`'s, after `full-15` failed only the base's record check against release 3.0's record and was stopped at the ECO revision's sign-off. Every own check of both revisions passed but the gate enable probe.
- The gate enable probe fails on release 3.1 (`signoff/pending`): the channelizer proofs of its mutants 8 (release form) and 4 (first form) end inconclusive at 1,500 s on this machine, in a run beside others (`full-15`) and alone (`probe-6`). Run alone with a 1,950 s budget, each passes in about 1,450 s (run `probe-7`); the whole probe has not been run with a longer budget.
- Release 3.1 reads the `ID` values of release 3.0 (0x03, 0x04), so that no recorded trace changes; software cannot tell a release 3.0 part, which keeps the ingress fault, from a release 3.1 part (integration notes, section 2).
- The stave ingress proof takes the ingress alone with free inputs; that the channelizer then takes the FIFO's words in order rests on the bench.
- Release 3.0 was not made in metal alone on release 2.1's base layers, as first planned: the port's reset branch to the only reset spare within reach missed the slew limit (0.7507 and 0.7863 ns against 0.75 ns, runs `fix-el-1`, `eco-el-1`). The ECO stage's register mapping, clock move and restitching stay in the flow, tried on those runs only; the two patches are kept in `eco/port_fix_metal/` (commit 14c8b4b).
- The timed check of the port models exact clock periods without jitter, one tag bit for each crossing bus (no skew between its bits) and no metastability past the next edge; the latency table's fifth edge at 12.5 ns holds as a bound but was not reached in its searches.
- Five survivors of release 2.1's draws stay listed: the capture-valid flag without reset and stage A's last tag (the equivalence tool gives no answer), lane 2's clock enable without reset and lane 1's busy term (proofs with the sequencer driving the lanes stayed undecided), and `done_delay` stuck at 0 (it moves the history SRAM addresses by a cycle and no port in any run). The sixth, the write grant with bit 3 of the stave inverted, is now caught by the stress run (Status); it was not run again under the other three seeds.
- The first form of the gate enables failed sign-off's mutant bar (24 of 30), and the enables were then rewritten; that is a change of design made after a mutant result (`runs/recovery_1.rst`, section 2.2). The two forms are proved equal from reset at `rotation_lane`, `rotation_array` and `channelizer`; they differ only where a simulator takes the asynchronous clear at the next edge, where the `channelizer` proof gave no answer. The probe now catches the first form's four mutants (three by the datapath assertion, one proved).
- From an all-ones start the sequencer's assertion `preparing_in_step` fires before the reset has acted; the probe arms the assertions after the first core reset, and the RTL is unchanged.
- The proofs of the sequencer, the recombiner hold register, the SRAM gates and the lane markers use open tools (Yosys, sby, z3, yices), where the equivalence tool gave no answer or cannot state the claim.
- With the core reset held, the configuration gate stays open, because its 765 registers all have a reset and a simulation that starts in reset needs their clock; it costs 4.6 mW at 10 ns above idle. Shutting it would take a comparison of every register with its reset value, about 250 cells.
- The reset state's IR drop (about 2.7 mV) is scaled from the workload's and is an estimate: sign-off's IR check takes only a bench run's activity, and the bench holds no long reset.
- The proofs of the SRAM wrapper, `rotation_array` and `channelizer` against release 2.0's RTL cannot hold, because their gates differ while the reset is asserted; the port traces of all 11 runs and 66 pairs of random-traffic runs with resets stand for them. The focus sequencer is proved equal to release 1.3's at its ports from reset with the open tools (`make sequencer-proof`, run `seq-1`), while the equivalence tool still gives no answer on it within 3,600 s (run `seq-3`).
- The placed utilization is 46.50% (2,769,241 um2 against the band's top of 2,769,490 um2). In trials the placer's result moved by 0.3% on a change of eight flops, so a later netlist change can put it outside again.
- The chip must balance its clock tree to release 3.1's models, whose mean `clk_core` arrival at ss is 3.509 ns; no chip-level timing with them was run here.
- The ECO changes met4 and via3 as well as the layers below them, so the ECO revision needs eight masks of its own against release 3.1's base (mcon, met1, via, met2, via2, met3, via3, met4; li1 and every layer below are shared, run `ecochecks31m`).
- The flow times `scan_en` at a fifth of 10 ns, tighter than the capture mode's 40 ns. No pattern generator was run, so no capture pattern has been simulated.
- Sign-off judges this RTL on lines and branches, not toggles; the project's toggle figure (`make toggle-coverage`) is a record, and its untoggled bits of release 2.1 are listed in `runs/verification_1.rst`, section 5. The SRAMs have typical-only views, so every SRAM path, the power and the IR drop are estimates. Sign-off counts no glitch power.
- The focus sequencer's idle 24-bit words are not gated, because the functional ECO patches that unit.
- The kit's Verilog flop models fail the workload on the routed netlist in Verilator, so `make power-modes` uses its own flop and clock gate models (`tests/power_cells.sv`). The project's own RTL simulations use `tests/kit_cells.sv`.
- The models' minimum pulse widths carry no clock reconvergence removal, so they are pessimistic by up to about half a nanosecond at ss. A chip antenna check that reads only the abstract's areas leaves out the block's own metal on each pin's layer; the integration notes ask the chip for a margin.
- Sign-off's longest max delay figure (72.5 ns) is the sum of the distinct `set_max_delay` values over the modes (10, 12.5 and 50 ns), not a path's bound.
- The design is flat, so flat timing across a hierarchy has nothing to join.
