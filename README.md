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

The picture is the routed base of run `full-4`, drawn by the flow
(`flow/final_image.tcl`): the history and snapshot SRAMs stand in the west
columns, the beam SRAMs in the east column, and the lanes in the middle.

## Status

**Release 1.0, signed off.** Both revisions are signed off. One `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of commit 077a568 (run `full-4`) gave SIGNOFF PASS for `sabha_bf` (30 checks) and for `sabha_bf-eco` (31 checks) with the release bars, and every own check of both revisions passed: scan shift through all nine chains, four-state reset check, port cycle trace, clock bounds, ECO provision, floorplan, the ECO's equivalence proof, its cell count and its cycle trace against the base. Nothing stands in `signoff/pending`. RTL freeze is at commit a620a94, and the ECO is a patch in `eco/` applied by make to a copy. The hand-off views of both revisions are built by `make handoff` and were checked against the routed databases (run `handoff-2`); `doc/integration.rst` gives what chip integration needs.

The table gives each target of the specification against the measured
figures of both revisions. Every figure comes from run `full-4`, one
`make signoff` from a clean checkout of commit 077a568, unless another run
is named. Runs are listed in `runs/runs.csv` and recorded in `runs/*.rst`.

| target | specification | base | ECO revision |
|---|---|---|---|
| core clock | 80 MHz at ss, 1.60 V, 100 C, 0.35 ns setup uncertainty, 5% derate | setup slack +0.616 ns | +0.616 ns |
| hold | 50 ps uncertainty, at ss and ff | +0.129 ns (ff) | +0.129 ns |
| register clock | 25 MHz, asynchronous | met, crossings pass | met, crossings pass |
| scan shift | 20 MHz, full scan | setup +2.512 ns, hold +0.129 ns; shift simulation of all nine chains passes | +2.498 ns, +0.129 ns; passes |
| port budgets | stave 4.5 ns, beam 5.5 ns, register 20 ns | met at ss, tt and ff | met |
| clock tree | skew 0.65 ns, insertion 6.5 ns (specification, section 8.1) | 0.31 ns, 5.11 ns (clock report) | tree frozen |
| outline | 5:1, 46% utilization | 5.000:1, 46.47% placed, 46.90% final | same outline |
| routing layers | met1 to met4 for signals, met5 for power | met, 0 router violations | met |
| static IR drop | 3% per rail, 1% of it the block's | 0.46% (7.3 mV, estimate) | 0.46% |
| throughput | at most 6,400 cycles a snapshot | 5,641 | 5,641 |
| size | about 37,000 cells, limit 74,000 | 35,767 logic cells, 47,750 placed | 35,998 logic cells, 47,747 placed |
| ECO size | at most 300 cells added or moved | | 107 added, 0 moved, 110 removed |
| power | workload at ss | 96.9 mW (estimate) | 96.9 mW |
| DRC, LVS | clean | clean | clean |
| equivalence | netlist equal to the RTL | proved | proved against the patched RTL |
| cycle trace | base trace unchanged | unchanged in all 11 runs | differs only in snapshot 9 of the zones run, as the model expects |
| coverage | lines, branches | 100%, 99.71% (toggles not reported) | 100%, 99.71% |
| mutants | at least 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 |

## Building and testing

| command | what it does |
|---|---|
| `make test` | the CI test: sign-off's lock, design, bench, mutants and coverage checks, the model's self-checks, the three- and six-lane runs, synthesis and the flow through placement, the equivalence proof of the placed netlist, sign-off's early check of the placed layout and the floorplan check |
| `make final gds` | the base layout through routing, the final netlist, DEF and GDS |
| `make eco` | the ECO revision: the patch in `eco/` applied to a copy of the RTL, its synthesis, and the ECO stage on the base's routed database, to DEF, netlist and GDS |
| `make signoff` | both revisions from a clean checkout to GDS, the whole sign-off of each, and the project's own checks of each |
| `make checks` | the base's own checks: scan shift through all nine chains, four-state reset check, port cycle trace, clock bounds, ECO provision, floorplan |
| `make eco-checks` | the ECO's own checks: equivalence proof, cells added or moved, port cycle trace against the base, scan shift |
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

- Mutants that survive are equivalent at the ports, by the reasoning below, and each was also run against the unchanged RTL over 1.2 million cycles of random traffic with resets and test-mode windows, without a difference (evidence, not proof):
  - the subband counter's clear in the preparation state (`focus_sequencer.sv`), because the counter changes only in the beam pass and wraps to 0 at its end, so it is 0 in every other state;
  - the capture-valid flag losing its reset (`channelizer_fir.sv`), because the datapath clock runs during a core reset and its first edge loads the flag from the reset read-valid; a stale flag after a reset shorter than one cycle, which only scan mode allows, is dropped by the first butterfly's tag;
  - lane 1's clock gate taking an inverted scan enable (`clock_gate.sv`), because the lane gates save power only, and its scan enable is seen only through the scan chains, which the scan shift simulation of the netlist covers;
  - the reset term of the channelizer's clock enable (`channelizer.sv`), because every control flop of the datapath resets asynchronously and the stale data leave with invalid tags.
- Sign-off reports no toggle coverage for this RTL, which it judges on lines and branches.
- The SRAMs have typical-only views, so every SRAM path, the power and the IR drop are estimates.
- The design is flat, so flat timing across a hierarchy has nothing to join.
- The ECO patch has 79 gates and no flop, against the requirements' estimate of about 40 gates and one flop: the choice reads `ping_seen` and `crossing_seen`, which the base already registers, and it is 24 bits wide. The ECO stage finds the changed registers over random patterns, and the equivalence proof of its result decides.
- The `ID` register reads the same in both revisions.
- The hand-off timing models are compared with the block at the first point of each table and on sampled ports only, no shift-mode model is written, and the hand-off GDS has not been checked as a part of a chip.
- The placed utilization, 46.47%, lies 0.03 points inside the floorplan check's band of 46.0 +- 0.5%.
