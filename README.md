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

The picture is the routed base of release 2.1, drawn by the flow
(`flow/final_image.tcl`): the history and snapshot SRAMs stand in the west
columns, the beam SRAMs in the east column, and the lanes and the focus
sequencer in the middle.

## Status

**Release 2.2 was not made: the opened bench found a fault in release 2.1's register port.** Release 2.1 (commit f9849f4, run `full-12`) stays the released design, signed off with SIGNOFF PASS for both revisions. The verification work after it changes no RTL, constraint, flow or layout line. The bench gained a twelfth run (`stress`), passive interface checks in every run and a nonzero exit status on any fault, and the project gained proofs for mutant survivors, the unreached recombiner branches and the focus sequencer against release 1.3, and a probe of every clock gate enable (record `runs/verification_1.rst`).

The stress run's last phase fails on release 2.1 in both revisions. After a read repeated over a one-cycle core reset, a read raised as soon as `reg_ack` is seen low, as section 5 of the interface specification allows, is captured one `clk_reg` edge late, and the fields that the master changed after the first edge are performed. The cause is the port's idle condition in `rtl/register_port.sv`, which waits on the repeated access's acknowledge. The fix is a functional change and was not made; until then the chip's master must raise a new request no earlier than the edge after the one that first samples `reg_ack` low (integration notes, section 2). `signoff/pending` lists the miss in the bench and gate simulations, and coverage and mutants, which cannot judge while a run fails, with their figures from scratch design descriptions that leave the failing phase or run out.

One `make signoff` on a clean checkout of beb787b (run `full-13`) gave SIGNOFF OPEN for `sabha_bf` (26 checks passed) and `sabha_bf-eco` (27 passed), open only on those rows; every other check passed in `func`, `func100`, `shift` and `capture`. Its synthesis and final netlists and DEFs of both revisions are identical to those of run `full-12`, so the timing, power and layout figures below are release 2.1's. The own checks passed but for `make bench-100` (the same fault at 10 ns) and the gate enable probe (nine lane mutants neither caught nor proved), both listed. The probe has since passed, with a check of each lane gate's bound outside reset that catches those nine (run `probe-4`, record `runs/lane_gate_idle_1.rst`). CI passed on a clean checkout of c2cd1e7 with an empty home folder (run `ci-19`, 24 min); the commit after it changes only this README and the run records.

The verification figures of release 2.1's RTL with the new bench follow. Runs are named in `runs/runs.csv`.

| item | base | ECO |
|---|---|---|
| bench, 12 runs at 12.5 ns | 11 pass; `stress` fails in its last phase (found fault, run `full-13`) | the same |
| bench without the failing phase (`+reads_at_once=0`) | 12 of 12 pass (run `vcov-1`) | 12 of 12 (run `veco-cov`) |
| gate simulations, synthesis and final netlists, three random starts and all ones | 22 of 24; 24 of 24 without the failing phase (run `vgates`) | 22 of 24 (run `full-13`) |
| lines, branches | 100%, 100%, three recombiner branches excluded by `make recombiner-proof` (run `vcov-1`) | 100%, 100% (run `veco-cov`) |
| toggles of the RTL, a record | 96.45% of 8,821 bits (run `toggle-2`; 94.71% with release 2.1's eleven runs) | not run |
| mutants, default draw without the stress run | 27 of 30, 19 of 20 (run `vmut-s0`) | 27 of 30, 19 of 20 (run `veco-mut`) |
| mutants, seeds 1, 2, 3 without the stress run | 26/30 and 18/20, 26/30 and 17/20, 27/30 and 20/20 (runs `vmut-s1` to `vmut-s3`; release 2.1's bench missed the bar at seed 2, 25 of 30) | not run |
| survivors of release 2.1's four draws | 22: 10 caught by a test, 6 proved to change no output, 6 listed (below) | same RTL but the sequencer's patch |
| gate enable probe | 84 mutants: 71 caught, 4 proved and counted apart, 9 neither; the first form's 4: 3 caught, 1 proved (run `probe-final`) | not run |
| survivors of release 2.1's four draws | 22: 9 caught by a test, 7 proved to change no output, 6 listed (below) | same RTL but the sequencer's patch |
| gate enable probe | 84 mutants: 80 caught, 4 proved and counted apart, 0 neither, with the lane idle check of specification section 8; the first form's 4: 3 caught, 1 proved (run `probe-4`) | whole probe not run; the lane idle check passes 60 of 60 runs on the fixed revisions' RTL and catches the nine lane mutants (runs `lane-idle-base-3`, `lane-idle-eco-3`) |
| focus sequencer against release 1.3 | proved equal at every port from reset (`make sequencer-proof`, run `seq-1`) | the patched sequencer not proved against a patched release 1.3 |
| two forms of the gate enables | equal from reset at `rotation_lane`, `rotation_array`, `channelizer` (run `mutant-proofs-1`) | |
| handshake at 10 ns in the bench | 3 edges at ten `clk_reg` phases (stress run) | the same |
| register port over clock phases, resets and crossing wires | release 2.1's port fails at both grades; with the register port patch every claim is proved at both grades (run `port-timed-1`) | the same patch |
| exit status | nonzero on any fault in Verilator and the four-state simulator | |

The survivors of release 2.1's draws and what answered each:

| draw | caught by a test | proved to change no output | listed |
|---|---|---|---|
| default | 11 (scan shift with lane 1's gate inverted) | 1 (subband clear) | 3 (capture-valid flag, undecided at `channelizer` and `sabha_bf`), 108 (write grant: moves only the stave port's timing, seen by the port trace check and by no model value or interface rule) |
| seed 1 | 16 (gate probe), 27 (settings case), 97 (`reg_rdata` hold) | 24 (phase difference bit 0) | 10 (stage A's last tag, undecided), 93 (lane 2 clock enable without reset, differs only with free lane inputs), 95 (`done_delay`, moves the history SRAM addresses, no port) |
| seed 2 | 4 (zone sweep and settings), 6 (reads over a core reset), 14 (release check) | 15 (SRAM gate test pin), 90 and 107 (reload marker), 111 (recombiner user field) | 20 (lane 1's busy term, undecided) |
| seed 3 | 16 (acknowledge synchronizer, by the timed check of the fixed register port: a stale acknowledge after a short port reset, `make port-timed-check-mutant`) | 13 (twiddle bit 11), 14 (SRAM gate test pin) | |

Release 2.1 is a drop-in for the chip of release 2.0 once the chip's clock tree reads the new timing models: the die, core, pins, pin order, strap ends, SRAM places, port budgets and modes are unchanged, but `clk_core` now arrives about 1.6 ns earlier at ss, because the block's clock runs on a trunk of its own (integration notes, section 2).

Release 2.1 brought three changes against release 2.0, each recorded in `runs/recovery_1.rst`:

- With `rst_core_n` held and the clocks running, the block drew more than in its workload (111.5 mW at 10 ns). The SRAM select register lost its reset, and the lane and channelizer datapath gates now open in reset only while one of their registers with a reset is set, so 14 of the 15 gates shut in reset. The port trace of all 11 runs is unchanged. The reset now draws 62.2 mW at 10 ns, below the workload.
- The placed utilization is back in the band (46.49% placed, 47.41% final): synthesis reads the floorplan for its wire loads, and placement repair's margins are derived from the limits. Cells are sized down on routed paths with more than 1 ns of slack.
- `clk_core` runs on an H-shaped trunk along the strip with the project's own leaves, which meets the 100 MHz clock term (0.618 ns against 0.70 ns).

Release 2.1 is commit f9849f4 (run `full-12`), release 2.0 commit 01f9e00 (run `full-11`), release 1.3 commit bf1e75a (run `full-9`), release 1.2 commit cd30a65 (run `full-8`), release 1.1 commit dc7b8ff (run `full-5`) and release 1.0 commit 8ec9d79 (run `full-4`), and each still builds as it did. RTL freeze is at commit a620a94, and the ECO is a set of patches in `eco/` applied by make to a copy. `doc/integration.rst` gives what chip integration needs, and its section 11 the grade.

The table gives each target of the specification against the measured
figures of both revisions in releases 2.0 and 2.1. Release 2.1 figures come
from run `full-12` and release 2.0 figures from run `full-11`, each one
`make signoff` from a clean checkout, unless another run is named. Runs are
listed in `runs/runs.csv` and recorded in `runs/*.rst`, release 2.1's in
`runs/recovery_1.rst`.

| target | specification | 2.0 base | 2.0 ECO | 2.1 base | 2.1 ECO |
|---|---|---|---|---|---|
| core clock, 80 MHz (`func`) | setup at ss, 1.60 V, 100 C, 0.35 ns uncertainty, 5% derate | +2.942 ns | +2.942 ns | +3.103 ns | +3.101 ns |
| core clock, 100 MHz (`func100`) | the same at 10 ns | +0.442 ns | +0.442 ns | +0.603 ns (`beam_tready` to the credit count) | +0.601 ns |
| hold | 50 ps uncertainty, at ss and ff, every mode | +0.128 ns (ff) | +0.128 ns | +0.136 ns (ff), +0.374 ns (ss) | +0.137 ns |
| register clock | 25 MHz, asynchronous; crossings and reset pins bound by one core period | met, 12.5 ns in `func` and 10 ns in `func100` | met | met | met |
| scan shift | 20 MHz, full scan | setup +3.580 ns, hold +0.128 ns, all nine chains shift | +3.557 ns, +0.128 ns | setup +3.741 ns, hold +0.136 ns, all nine chains shift | +3.741 ns, +0.137 ns |
| scan capture | 20 MHz, `scan_mode` 1, one clock domain a cycle | +3.580 ns, +0.128 ns | +3.557 ns, +0.128 ns | +3.741 ns, +0.136 ns | +3.741 ns, +0.137 ns |
| scan enable | settles within one tester period less its input delay | +32.895 ns (ss), hold +0.174 ns (ff), 5,890 flops | +32.890 ns, +0.173 ns | +33.394 ns (ss), hold +0.437 ns (ff), 5,890 flops (`make capture-report`) | +33.390 ns, +0.434 ns |
| port budgets | stave 4.5 ns, beam 5.5 ns, register 20 ns, in every functional mode | met at ss, tt and ff in all four modes | met | met at ss, tt and ff in all four modes; port skew 0.139 ns | met |
| `beam_tready` | pin to the output registers within the budget of section 8.1 | 2.10 ns, one gate, +0.662 ns at 10 ns | | +0.603 ns at 10 ns (`make path-classes`) | |
| clock tree, 80 MHz bounds | skew 0.65 ns, insertion 6.5 ns, term 1.30 ns (specification, section 8.1) | 0.385 ns, 5.227 ns | tree frozen | 0.255 ns, 3.627 ns | tree frozen, 0.255 ns, 3.628 ns |
| clock tree, 100 MHz bounds | term S + 0.1 L of 0.70 ns, split as skew 0.30 ns and insertion 4.0 ns | **missed**: 0.385 ns, 5.227 ns, term 0.908 ns | tree frozen | 0.255 ns, 3.627 ns, term 0.618 ns | tree frozen |
| mean `clk_core` arrival | balanced by the chip (integration notes, section 2) | 5.121 / 2.837 / 1.888 ns at ss / tt / ff (run `base-21`) | | 3.527 / 1.974 / 1.311 ns | |
| SRAM read half cycle | positive at ss (specification, section 7.1) | +4.719 ns in `func`, +3.469 ns in `func100` | | +3.506 ns in `func100` | |
| outline | 5:1, 46% utilization, placed within 45.5 to 46.5% | 5.000:1, **missed**: 46.58% placed, 47.39% final | same | 5.000:1, 46.49% placed, 47.41% final | same |
| routing layers | met1 to met4 for signals, met5 for power | met, 0 router violations | met | met, 0 router violations | met |
| static IR drop | 3% per rail, 1% of it the block's | 0.38% (6.1 mV, estimate) at 80 MHz; 0.41% (6.6 mV) at 10 ns (run `ir100-1`) | 0.38% | 0.38% (6.0 mV, estimate) at 80 MHz | 0.38% |
| throughput | at most 6,400 cycles a snapshot | 5,641 | 5,641 | 5,641 | 5,641 |
| size | about 37,000 cells, limit 74,000 | 40,160 cells from synthesis, 51,932 placed with taps, tree and repair | 39,986, 51,932 | 39,956 cells from synthesis, 50,938 placed with taps, tree and repair | 39,831, 50,938 |
| ECO size | at most 300 cells added or moved | | 0 added, 0 moved; 175 spares taken, 39 of them buffers, 101 gates left dead | | 0 added, 0 moved; 144 spares taken, 21 of them buffers, 111 gates left dead |
| ECO provision | density below 60%, 1 ns into the held registers | 58.7%, 2.52 ns at 10 ns | | 53.1%, 2.84 ns at 10 ns routed; 48.0%, 3.11 ns placed | |
| revision (`ID`) | | 0x5AB00301 | 0x5AB00302 | 0x5AB00301 | 0x5AB00302 |
| power | workload at ss, goal 85 mW at 80 MHz | 77.8 mW (estimate) | 77.8 mW | 76.5 mW (estimate) | 76.5 mW |
| DRC, LVS | clean | clean | clean | clean | clean |
| equivalence | netlist equal to the RTL | proved | proved against the patched RTL | placed netlist proved (`make equiv`); sign-off's check passed | proved against the patched RTL |
| cycle trace | base trace unchanged | unchanged in all 11 runs | differs only in snapshot 9 of the zones run and in `ID` reads | unchanged in all 11 runs | differs only in snapshot 9 of the zones run and in `ID` reads |
| bench at 10 ns | | all 11 runs pass (`make bench-100`); handshake latency 3 edges | | all 11 runs pass; handshake latency 3 edges (`make reg-latency-100`) | |
| coverage | lines, branches | 100%, 99.46% | 100%, 99.46% | 100%, 99.46% | 100%, 99.46% |
| mutants | at least 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 |
| timing models | | functional, grade and test models at ss, tt and ff | same | the same, carrying release 2.1's clock arrival (run `handoff-8`) | same |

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
| `make checks` | the base's own checks: scan shift through all nine chains and with lane 1's gate test enable inverted (`make scan-gate-inverted`, which must break the shift), four-state reset check, port cycle trace, clock bounds of both grades, capture report, ECO provision on the routed and the placed base, spare report, floorplan, power report, the bench at 10 ns, the register latency at 10 ns, path classes, lane wires, toggle coverage by module (`make toggle-coverage`), the focus sequencer's proof against release 1.3, the recombiner hold proof and its broken copies (`make recombiner-proof`, `make recombiner-proof-bad`), the proofs of mutant survivors (`make mutant-proofs`, `make survivor-proofs`), the gate enable probe (`make gate-enable-probe`) and the timed check of the register port with its failing inputs (`make port-timed-check`, `make port-timed-check-bad`, `make port-timed-check-mutant`); `make signoff` runs them with `-k`, so one failing check stops none |
| `make sequencer-proof` | the focus sequencer proved equal to release 1.3's at every port from reset, by induction on the relations of its registered copies and then on the ports (`make sequencer-proof-bad` shows it failing on two broken copies) |
| `make gate-enable-probe` | every term of every clock gate enable stuck at 0, stuck at 1 and inverted in a copy of the RTL, run under the bench with the RTL's assertions from zeros, three random starts and all ones; a bound check holds each lane's gate shut while the lane has no beam and an empty pipeline; a mutant that no run catches must be proved to change no port after a reset, else the probe fails (about 30 min with GATE_PROBE_THREADS=4) |
| `make mutant-proofs`, `make survivor-proofs` | the mutant survivors of sign-off's draws that are proved to change no output, each on a mutated copy of the RTL |
| `make port-timed-check` | the register port with the register port patch proved at both grades over every phase of the clocks at 1.25 ns, free resets of either domain and crossing wires of up to one core period (`make port-timed-check-bad` must fail on release 2.1's port, `make port-timed-check-mutant` on the survivor of seed 3, 16) |
| `make path-classes` | setup and hold slack of every endpoint by unit and path class at ss, tt and ff on sign-off's parasitics of a run, in any mode (`func100` by default) |
| `make lane-wires` | length, delay, slew and slack of the broadcast snapshot word, the reload decision and the lane controls to every lane at ss |
| `make bench-100` | the 11 bench runs with `clk_core` and the SRAM model at 10 ns |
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

- The found fault of the register port (Status): the stress run's last phase fails on both revisions, in the bench, the gate simulations and `make bench-100`; the fix is a later functional change. Sign-off's coverage and mutant checks cannot judge while it fails, and their figures come from scratch design descriptions (runs `vcov-1`, `vmut-s0` to `vmut-s3`, `veco-cov`, `veco-mut`). The stress run has no port trace record.
- Six survivors of release 2.1's draws stay listed: the capture-valid flag without reset and stage A's last tag (the equivalence tool gives no answer), the write grant with bit 3 of the stave inverted (it moves only the stave port's timing, which no interface rule bounds), lane 2's clock enable without reset and lane 1's busy term (proofs with the sequencer driving the lanes stayed undecided), and `done_delay` stuck at 0 (it moves the history SRAM addresses by a cycle and no port in any run).
- The first form of the gate enables failed sign-off's mutant bar (24 of 30), and the enables were then rewritten; that is a change of design made after a mutant result (`runs/recovery_1.rst`, section 2.2). The two forms are proved equal from reset at `rotation_lane`, `rotation_array` and `channelizer`; they differ only where a simulator takes the asynchronous clear at the next edge, where the `channelizer` proof gave no answer. The probe now catches the first form's four mutants (three by the datapath assertion, one proved).
- From an all-ones start the sequencer's assertion `preparing_in_step` fires before the reset has acted; the probe arms the assertions after the first core reset, and the RTL is unchanged.
- The proofs of the sequencer, the recombiner hold register, the SRAM gates and the lane markers use open tools (Yosys, sby, z3, yices), where the equivalence tool gave no answer or cannot state the claim.
- With the core reset held, the configuration gate stays open, because its 765 registers all have a reset and a simulation that starts in reset needs their clock; it costs 4.6 mW at 10 ns above idle. Shutting it would take a comparison of every register with its reset value, about 250 cells.
- The reset state's IR drop (about 2.7 mV) is scaled from the workload's and is an estimate: sign-off's IR check takes only a bench run's activity, and the bench holds no long reset.
- The proofs of the SRAM wrapper, `rotation_array` and `channelizer` against release 2.0's RTL cannot hold, because their gates differ while the reset is asserted; the port traces of all 11 runs and 66 pairs of random-traffic runs with resets stand for them. The focus sequencer is proved equal to release 1.3's at its ports from reset with the open tools (`make sequencer-proof`, run `seq-1`), while the equivalence tool still gives no answer on it within 3,600 s (run `seq-3`).
- The placed utilization is 373 um2 under the top of the band. In trials the placer's result moved by 0.3% on a change of eight flops, so a later netlist change can put it outside again.
- The block's clock arrives 1.6 ns earlier at ss than in release 2.0. The chip must balance its clock tree to release 2.1's models; no chip-level timing with them was run here.
- The ECO changes met4 and via3 as well as the layers below them, so the ECO revision needs nine metal and via masks (li1, mcon, met1, via, met2, via2, met3, via3, met4).
- The flow times `scan_en` at a fifth of 10 ns, tighter than the capture mode's 40 ns. No pattern generator was run, so no capture pattern has been simulated.
- Sign-off judges this RTL on lines and branches, not toggles; the project's toggle figure (`make toggle-coverage`) is a record, and its untoggled bits are listed in `runs/verification_1.rst`, section 5. The SRAMs have typical-only views, so every SRAM path, the power and the IR drop are estimates. Sign-off counts no glitch power.
- The focus sequencer's idle 24-bit words are not gated, because the functional ECO patches that unit.
- The kit's Verilog flop models fail the workload on the routed netlist in Verilator, so `make power-modes` uses its own flop and clock gate models (`tests/power_cells.sv`). The project's own RTL simulations use `tests/kit_cells.sv`.
- The models' minimum pulse widths carry no clock reconvergence removal, so they are pessimistic by up to about half a nanosecond at ss. A chip antenna check that reads only the abstract's areas leaves out the block's own metal on each pin's layer; the integration notes ask the chip for a margin.
- Sign-off's longest max delay figure (72.5 ns) is the sum of the distinct `set_max_delay` values over the modes (10, 12.5 and 50 ns), not a path's bound.
- The design is flat, so flat timing across a hierarchy has nothing to join.
