# Sabha-BF

Sabha-BF is the focused cross-array receive beamformer of a wideband
Mills-cross sonar processor. It takes 32 staves of complex baseband at
200 kS/s each on an AXI4-Stream, splits each stave into 16 subbands with a
64-tap polyphase channelizer and a 16-point FFT, forms 32 receive beams in
every subband with chirp-z steering and range-zone focusing, and sums the
subbands by transmit fan into 128 pencil beams per snapshot on a second
AXI4-Stream. It is one flat sky130hd block (`sabha_bf`) at 80 MHz with three
rotation lanes, about 36,000 standard cells and eight 512x32 SRAMs, on a 5:1
die of 5,564.40 x 1,112.88 um. It ships in two revisions: the base, and the
functional ECO in which a ping start outranks a zone crossing.

![Routed layout](doc/sabha_bf_layout.png)

The picture is the routed base of release 1.1, drawn by the flow
(`flow/final_image.tcl`): the history and snapshot SRAMs stand in the west
columns, the beam SRAMs in the east column, and the lanes in the middle.

## Status

**Release 1.1, signed off.** Release 1.1 is commit dc7b8ff; the commits after it change only documents, run records and one failure message of a report script. One `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of it (run `full-5`, 60 min) gave SIGNOFF PASS for `sabha_bf` (30 checks) and for `sabha_bf-eco` (31 checks) with the release bars and the power goal of 85 mW met, and every own check of both revisions passed; `make handoff handoff-check` then rebuilt and checked the hand-off views of both revisions (run `handoff-3`). The same run repeated on a new machine with sign-off version 1.6d, from a clean checkout of ecf1f66 (run `full-6`, 58 min, and `handoff-4`), gave the same verdicts and every figure of `full-5` (`runs/full_6.rst`), and CI passed there on a clean checkout in 13 min. The mutant figures are one lower in each draw than release 1.0's, for the reason given under open items. Nothing stands in `signoff/pending`. Release 1.1 recovers power: each SRAM's clock and the idle configuration and FIFO registers are gated, and the workload power at ss fell from 96.9 to 75.9 mW (`runs/power_1.rst`). The clock gates are RTL changes after the freeze, listed with their reasons in the design review record.

Release 1.0 is commit 8ec9d79 (run `full-4`), and it still builds as it did. RTL freeze is at commit a620a94, and the ECO is a patch in `eco/` applied by make to a copy. `doc/integration.rst` gives what chip integration needs.

The table gives each target of the specification against the measured
figures of both revisions in both releases. Release 1.1 figures come from
run `full-5` and release 1.0 figures from run `full-4`, each one `make
signoff` from a clean checkout, unless another run is named. Runs are
listed in `runs/runs.csv` and recorded in `runs/*.rst`.

| target | specification | 1.0 base | 1.0 ECO | 1.1 base | 1.1 ECO |
|---|---|---|---|---|---|
| core clock | 80 MHz at ss, 1.60 V, 100 C, 0.35 ns setup uncertainty, 5% derate | setup +0.616 ns | +0.616 ns | +0.543 ns | +0.543 ns |
| hold | 50 ps uncertainty, at ss and ff | +0.129 ns (ff) | +0.129 ns | +0.125 ns (ff) | +0.125 ns |
| register clock | 25 MHz, asynchronous | met, crossings pass | met | met, crossings pass | met |
| scan shift | 20 MHz, full scan | setup +2.512 ns, hold +0.129 ns, all nine chains shift | +2.498 ns, +0.129 ns | setup +2.410 ns, hold +0.125 ns, all nine chains shift | +2.410 ns, +0.125 ns |
| port budgets | stave 4.5 ns, beam 5.5 ns, register 20 ns | met at ss, tt and ff | met | met at ss, tt and ff | met |
| clock tree | skew 0.65 ns, insertion 6.5 ns (specification, section 8.1) | 0.31 ns, 5.11 ns | tree frozen | 0.36 ns, 4.77 ns | tree frozen |
| SRAM read half cycle | positive at ss (specification, section 7.1) | +4.674 ns | | +4.624 ns | |
| outline | 5:1, 46% utilization | 5.000:1, 46.47% placed, 46.90% final | same | 5.000:1, 46.50% placed, 46.89% final | same |
| routing layers | met1 to met4 for signals, met5 for power | met, 0 router violations | met | met, 0 router violations | met |
| static IR drop | 3% per rail, 1% of it the block's | 0.46% (7.3 mV, estimate) | 0.46% | 0.38% (6.1 mV, estimate) | 0.38% |
| throughput | at most 6,400 cycles a snapshot | 5,641 | 5,641 | 5,641 | 5,641 |
| size | about 37,000 cells, limit 74,000 | 35,767 logic cells, 47,750 placed | 35,998, 47,747 | 35,681 logic cells, 46,903 placed | 35,706, 46,908 |
| ECO size | at most 300 cells added or moved | | 107 added, 0 moved, 110 removed | | 98 added, 0 moved, 93 removed |
| power | workload at ss, goal 85 mW | 96.9 mW (estimate) | 96.9 mW | 75.9 mW (estimate) | 75.9 mW |
| DRC, LVS | clean | clean | clean | clean | clean |
| equivalence | netlist equal to the RTL | proved | proved against the patched RTL | proved | proved against the patched RTL |
| cycle trace | base trace unchanged | unchanged in all 11 runs | differs only in snapshot 9 of the zones run | unchanged in all 11 runs | differs only in snapshot 9 of the zones run |
| coverage | lines, branches | 100%, 99.71% | 100%, 99.71% | 100%, 99.71% (toggles not reported) | 100%, 99.71% |
| mutants | at least 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 |

The power of both releases by group, from sign-off's power check on the
workload at ss (`make power-report` splits it further by unit and cell
kind). The SRAM figures rest on their typical-only view.

| group | 1.0 base | 1.1 base | change |
|---|---|---|---|
| SRAMs, fixed 6 mW each | 48.0 mW | 48.0 mW | |
| SRAMs, clock energy | 17.8 mW | 3.3 mW | macro clocks gated to their accesses |
| clock network | 9.5 mW | 7.0 mW | idle banks gated |
| sequential | 12.0 mW | 7.9 mW | idle banks gated |
| combinational | 9.6 mW | 9.6 mW | |
| total | 96.9 mW | 75.9 mW | |

## Building and testing

| command | what it does |
|---|---|
| `make test` | the CI test: sign-off's lock, design, bench, mutants and coverage checks, the model's self-checks, the three- and six-lane runs, synthesis and the flow through placement, the equivalence proof of the placed netlist, sign-off's early check of the placed layout and the floorplan check |
| `make final gds` | the base layout through routing, the final netlist, DEF and GDS |
| `make eco` | the ECO revision: the patch in `eco/` applied to a copy of the RTL, its synthesis, and the ECO stage on the base's routed database, to DEF, netlist and GDS |
| `make signoff` | both revisions from a clean checkout to GDS, the whole sign-off of each, and the project's own checks of each |
| `make checks` | the base's own checks: scan shift through all nine chains, four-state reset check, port cycle trace, clock bounds, ECO provision, floorplan, power report |
| `make power-report` | the base's power from the whole sign-off run by unit and cell kind, and the flops and SRAMs behind each clock gate with the share of edges it passes (part of `make checks`) |
| `make bank-activity` | the share of the workload's core cycles in which each large register bank loads new data |
| `make eco-checks` | the ECO's own checks: equivalence proof, cells added or moved and the removed cells against the patch's prediction, port cycle trace against the base, scan shift |
| `make handoff handoff-check` | the hand-off views of both revisions (GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF, SDC by mode, pin order) and their comparison with the routed databases |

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
| `constraints/` | SDC by mode (functional, scan shift) and for the flow |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing, ECO, hand-off and GDS scripts |
| `eco/` | the functional ECO as a patch to the RTL |
| `tools/` | everything that names the implementation tools |
| `signoff/` | sign-off configurations of both revisions, the specification's limits, open items |
| `runs/` | run table and run records |

## Open items

- The mutant figures of release 1.1 are one lower in each draw than release 1.0's, because two of the drawn mutants fall on the new SRAM clock gate: `select_q` inverted in the gate's enable and `select_q` stuck at 0 (`sram_512x32.sv`). Both only let a macro's clock stop while it is selected, which the SRAM model of the locked testbench does not show at any port, and sign-off's mutant runs leave out assertions. The wrapper's assertion catches both in the `workload` run (`runs/full_5.rst`, section 5). The design and the draw were not changed.
- The other mutants that survive are equivalent at the ports, by the reasoning below, and each was also run against the unchanged RTL over 1.2 million cycles of random traffic with resets and test-mode windows, without a difference (evidence, not proof):
  - the subband counter's clear in the preparation state (`focus_sequencer.sv`), because the counter changes only in the beam pass and wraps to 0 at its end, so it is 0 in every other state;
  - the capture-valid flag losing its reset (`channelizer_fir.sv`), because the datapath clock runs during a core reset and its first edge loads the flag from the reset read-valid; a stale flag after a reset shorter than one cycle, which only scan mode allows, is dropped by the first butterfly's tag;
  - lane 1's clock gate taking an inverted scan enable (`clock_gate.sv`), because the lane gates save power only, and its scan enable is seen only through the scan chains, which the scan shift simulation of the netlist covers;
  - the reset term of the channelizer's clock enable (`channelizer.sv`), because every control flop of the datapath resets asynchronously and the stale data leave with invalid tags.
- Sign-off reports no toggle coverage for this RTL, which it judges on lines and branches.
- The SRAMs have typical-only views, so every SRAM path, the power and the IR drop are estimates. Sign-off counts no glitch power.
- The focus sequencer's idle 24-bit words (431 flops, 1.1 mW) are not gated, because the functional ECO patches that unit and its provision holds setup into its staging registers.
- The project's own RTL simulations use `tests/kit_cells.sv`, a model of the clock gate cell's function, because the kit's own model let the cycle-based simulator take an enable that changed at the same edge (`runs/power_1.rst`, section 4). Sign-off's simulations use their own models.
- The design is flat, so flat timing across a hierarchy has nothing to join.
- The ECO patch has 76 gates (98 cells added with the stage's buffers) and no flop, against the requirements' estimate of about 40 gates and one flop: the choice reads `ping_seen` and `crossing_seen`, which the base already registers, and it is 24 bits wide. The ECO stage finds the changed registers over random patterns, and the equivalence proof of its result decides.
- The `ID` register reads the same in both revisions and both releases.
- The hand-off timing models are compared with the block at the first point of each table and on sampled ports only, no shift-mode model is written, and the hand-off GDS has not been checked as a part of a chip.
- The placed utilization of release 1.1, 46.50% (46.498%), lies at the edge of the floorplan check's band of 46.0 +- 0.5%.
