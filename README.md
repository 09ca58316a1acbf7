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

The picture is the routed base of release 2.0, built for 10 ns, drawn by
the flow (`flow/final_image.tcl`): the history and snapshot SRAMs stand in
the west columns, the beam SRAMs in the east column, and the lanes and the
focus sequencer in the middle.

## Status

**Release 2.0: the 100 MHz grade, signed off with two targets open.** Release 2.0 is commit 01f9e00; the commits after it change only the README and run records. One `make signoff SIGNOFF_FLAGS=--release` on a clean checkout (run `full-11`, 72 min, built at commit b3061fd, whose build inputs are those of the release commit) gave SIGNOFF PASS for `sabha_bf` (30 checks) and `sabha_bf-eco` (31 checks) in `func`, `func100`, `shift` and `capture`. Every own check of both revisions passed, but for the two listed misses below; the spare report stopped on inverter pairs that repair put on the scan inputs, and it and the checks after it passed at the release commit on the same build (run `checks-11`). `make handoff handoff-check` rebuilt and checked the views of both revisions, the grade's models among them, on layouts equal to those of `full-11` (run `handoff-7`). CI passed on a clean checkout of b3061fd (run `ci-16`, 17 min). Two targets stand open in `signoff/pending`: the placed utilization (46.58% against the band of 45.5 to 46.5%) and the clock tree's 100 MHz bounds (skew 0.385 and insertion 5.227 ns against 0.35 and 3.5 ns); see the open items.

Release 2.0 adds the mode `func100`, with `clk_core` at 10 ns, to both revisions, and the layout is now built for 10 ns, so the 80 MHz mode gains about 2.4 ns. The die, core, pins, pin order, met5 straps and SRAM places are release 1.3's, and the grade drops into the same chip. Synthesis for 10 ns alone closed the grade (`runs/speed_1.rst`, section 2). The RTL changes are cycle-exact, and the port trace of all 11 bench runs is unchanged: `beam_tready` reaches each output register through one gate, the focus sequencer registers its next count and zone above a cycle ahead so that the ECO provision keeps its slack at 10 ns, and the lanes' accumulators use a written parallel-prefix adder. Written prefix adders in the product stages and the other sums were slower than synthesis's own carry networks and were left out (`runs/speed_1.rst`, section 3). The ECO spare group is sized again on the patch as it maps at 10 ns, and the ECO revision stays metal-only.

Release 1.3 is commit bf1e75a (run `full-9`), release 1.2 commit cd30a65 (run `full-8`), release 1.1 commit dc7b8ff (run `full-5`) and release 1.0 commit 8ec9d79 (run `full-4`), and each still builds as it did. RTL freeze is at commit a620a94, and the ECO is a set of patches in `eco/` applied by make to a copy. `doc/integration.rst` gives what chip integration needs, and its section 11 the grade.

The table gives each target of the specification against the measured
figures of both revisions in releases 1.3 and 2.0. Release 2.0 figures come
from run `full-11` and release 1.3 figures from run `full-9`, each one `make
signoff` from a clean checkout, unless another run is named. Runs are
listed in `runs/runs.csv` and recorded in `runs/*.rst`.

| target | specification | 1.3 base | 1.3 ECO | 2.0 base | 2.0 ECO |
|---|---|---|---|---|---|
| core clock, 80 MHz (`func`) | setup at ss, 1.60 V, 100 C, 0.35 ns uncertainty, 5% derate | +0.526 ns | +0.486 ns | +2.942 ns | +2.942 ns |
| core clock, 100 MHz (`func100`) | the same at 10 ns | -1.974 ns (run `speed-1`, not signed off) | -2.014 ns | +0.442 ns (`beam_tready` to the credit count) | +0.442 ns |
| hold | 50 ps uncertainty, at ss and ff, every mode | +0.116 ns (ff) | +0.116 ns | +0.128 ns (ff) | +0.128 ns |
| hold, `func100` | the same | +0.116 ns (run `speed-1`) | | +0.128 ns (ff), +0.405 ns (ss) | +0.128 ns |
| register clock | 25 MHz, asynchronous; crossings and reset pins bound by one core period | met, 12.5 ns | met | met, 12.5 ns in `func` and 10 ns in `func100` | met |
| scan shift | 20 MHz, full scan | setup +2.913 ns, hold +0.116 ns, all nine chains shift | +2.873 ns, +0.116 ns | setup +3.580 ns, hold +0.128 ns, all nine chains shift | +3.557 ns, +0.128 ns |
| scan capture | 20 MHz, `scan_mode` 1, one clock domain a cycle | +2.913 ns, +0.116 ns | +2.873 ns, +0.116 ns | +3.580 ns, +0.128 ns | +3.557 ns, +0.128 ns |
| scan enable | settles within one tester period less its input delay | +32.287 ns, hold +0.275 ns, 5,852 flops | +32.285 ns, +0.275 ns | +32.895 ns (ss), hold +0.174 ns (ff), 5,890 flops (`make capture-report`) | +32.890 ns, +0.173 ns |
| port budgets | stave 4.5 ns, beam 5.5 ns, register 20 ns, in every functional mode | met | met | met at ss, tt and ff in all four modes | met |
| `beam_tready` | pin to the output registers within the budget of section 8.1 | 3.65 ns at 80 MHz, -0.447 ns at 10 ns | | 2.10 ns, one gate, +0.662 ns at 10 ns | |
| clock tree, 80 MHz bounds | skew 0.65 ns, insertion 6.5 ns (specification, section 8.1) | 0.37 ns, 5.10 ns | tree frozen | 0.385 ns, 5.227 ns | tree frozen |
| clock tree, 100 MHz bounds | skew 0.35 ns, insertion 3.5 ns, derived at 10 ns | | | **open**: 0.385 ns, 5.227 ns | tree frozen |
| SRAM read half cycle | positive at ss (specification, section 7.1) | +4.662 ns | | +4.719 ns in `func`, +3.469 ns in `func100` | |
| outline | 5:1, 46% utilization, placed within 45.5 to 46.5% | 5.000:1, 46.31% placed, 47.07% final | same | 5.000:1, **open**: 46.58% placed, 47.39% final | same |
| routing layers | met1 to met4 for signals, met5 for power | met, 0 router violations | met | met, 0 router violations | met |
| static IR drop | 3% per rail, 1% of it the block's | 0.38% (estimate) | 0.38% | 0.38% (6.1 mV, estimate) at 80 MHz; 0.41% (6.6 mV) at 10 ns (run `ir100-1`) | 0.38% |
| throughput | at most 6,400 cycles a snapshot | 5,641 | 5,641 | 5,641 | 5,641 |
| size | about 37,000 cells, limit 74,000 | 35,800 logic cells, 42,884 placed | 36,262, 42,884 | 40,160 cells from synthesis, 51,932 placed with taps, tree and repair | 39,986, 51,932 |
| ECO size | at most 300 cells added or moved | | 0 added, 0 moved; 128 spares taken | | 0 added, 0 moved; 175 spares taken, 39 of them buffers, 101 gates left dead |
| ECO provision | density below 60%, 1 ns into the held registers | 59.1%, 2.57 ns at 12.5 ns | | 58.7%, 2.52 ns at 10 ns | |
| revision (`ID`) | | 0x5AB00301 | 0x5AB00302 | 0x5AB00301 | 0x5AB00302 |
| power | workload at ss, goal 85 mW at 80 MHz | 76.9 mW (estimate) | 76.9 mW | 77.8 mW (estimate) | 77.8 mW |
| power, 100 MHz | workload at ss at 10 ns, target 94 mW | | | 85.0 mW (`make power-modes`, run `power-5`), 84.96 mW by sign-off (`ir100-1`) | |
| DRC, LVS | clean | clean | clean | clean | clean |
| equivalence | netlist equal to the RTL | proved | proved against the patched RTL | placed netlist proved (`make equiv`); sign-off's check passed, 705 of 18,200 compare points by 20,000 random cycles | proved against the patched RTL; sign-off 609 points by random cycles |
| cycle trace | base trace unchanged | unchanged in all 11 runs | differs only in snapshot 9 of the zones run and in `ID` reads | unchanged in all 11 runs | differs only in snapshot 9 of the zones run and in `ID` reads |
| bench at 10 ns | | | | all 11 runs pass (`make bench-100`); handshake latency 3 edges (`make reg-latency-100`) | |
| coverage | lines, branches | 100%, 99.71% | 100%, 99.71% | 100%, 99.46% (three new branches of the recombiner not reached) | 100%, 99.46% |
| mutants | at least 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 |
| timing models | | functional and test models at ss, tt and ff | same | and the grade's models at ss, tt and ff, compared over their tables | same |

Release 2.0 runs the lanes, the sequencer and the broadcast as release 1.3
placed them: a trial that spread the lanes along the data flow missed by
2.9 ns after the clock tree and failed global routing at the beam SRAMs
(run `dataflow-1`). The lanes' wires at ss in `func100` are below
(`make lane-wires`, worst lane).

| wire | 1.3 base | 2.0 base |
|---|---|---|
| broadcast snapshot word | 1,382 to 1,452 um, 3 buffers, 1.13 ns, slack +6.83 ns | 1,125 to 1,507 um, 1 to 3 buffers, 2.59 ns, slew 0.27 ns, slack +5.35 ns |
| reload decision to every lane | 195 um, no buffer, slack +7.76 ns | 873 um, 1 buffer, 0.88 ns, slew 0.34 ns, slack +6.82 ns |

The power of release 2.0 by mode at ss with `clk_core` at 10 ns, from
`make power-modes` on the routed base (run `power-5`, integration notes,
section 7). The SRAM column holds the specification's 6 mW a macro and their
typical-only view's clock energy, so it and every total are estimates.

| mode | 1.3, 80 MHz | 2.0, 100 MHz | SRAMs | standard cells |
|---|---|---|---|---|
| functional workload | 76.9 mW | 85.0 mW (target 94 mW) | 52.1 mW | 32.9 mW |
| idle, clocks running | 57.0 mW | 58.9 mW | 48.1 mW | 10.8 mW |
| core reset held, clocks running | 98.9 mW | 111.5 mW | 70.2 mW | 41.3 mW |
| scan shift at 20 MHz | 70.7 mW | 71.4 mW | 52.6 mW | 18.9 mW |
| leakage alone, ss / tt / ff | 0.41 / 0.14 / 0.14 mW | 0.43 / 0.14 / 0.14 mW | 0.14 mW | 0.28 mW / 0.2 uW / 0.5 uW |

The spares by group, from the placement stage of run `full-11`. Their
kinds and places are given in the specification, section 13.1; the ECO
group is sized on the patch as it maps at 10 ns.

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
| `make checks` | the base's own checks: scan shift through all nine chains, four-state reset check, port cycle trace, clock bounds of both grades, capture report, ECO provision on the routed and the placed base, spare report, floorplan, power report, the bench at 10 ns, the register latency at 10 ns, path classes and lane wires |
| `make path-classes` | setup and hold slack of every endpoint by unit and path class at ss, tt and ff on sign-off's parasitics of a run, in any mode (`func100` by default) |
| `make lane-wires` | length, delay, slew and slack of the broadcast snapshot word, the reload decision and the lane controls to every lane at ss |
| `make bench-100` | the 11 bench runs with `clk_core` and the SRAM model at 10 ns |
| `make reg-latency-100` | the register handshake latency at 10 ns over ten phases of `clk_reg` |
| `make capture-report` | the worst `scan_en` paths and crossings of the capture mode at ss, tt and ff, on sign-off's parasitics of the whole run (`make eco-capture` for the ECO revision) |
| `make power-modes` | the routed base's power at ss in the workload, idle and core reset at 10 ns and in scan shift, and leakage at ss, tt and ff, from simulations of the final netlist, with the workload held to the grade's 94 mW |
| `make spare-report` | the spares and revision ties of the routed base by group and kind, checked against the plan in `flow/spare_plan.tcl`, and the scan chain lengths |
| `make power-report` | the base's power from the whole sign-off run by unit and cell kind, and the flops and SRAMs behind each clock gate with the share of edges it passes (part of `make checks`) |
| `make bank-activity` | the share of the workload's core cycles in which each large register bank loads new data |
| `make eco-checks` | the ECO's own checks: equivalence proof, spares taken, dead gates and tie moves against the patch's prediction with no cell added, removed or moved, port cycle trace against the base, scan shift, clock bounds and capture report on the ECO database |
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

- The placed utilization is 46.58%, above the specification's band of 45.5 to 46.5%, and stands in `signoff/pending`. Synthesis for 10 ns adds about 13,600 um2 of logic over release 1.3's netlist and the RTL changes about 3,700 um2; synthesis at its highest effort, synthesis for area and the placer's area recovery did not take it back (`runs/speed_1.rst`, section 4). The final figure is 47.39%.
- The clock tree misses the 100 MHz bounds derived from the shortened `beam_tready` path (skew 0.35 ns, insertion 3.5 ns; measured 0.385 and 5.227 ns) and stands in `signoff/pending`. The latency comes from the 2.8 mm between the north-centre clock pin and the strip's ends; only kit buffers of drive 8 and 16, and clock gate copies, were tried. Sign-off's port budget check of the path passes with 0.66 ns. A trunk of the project's own along the strip was not tried.
- Written parallel-prefix adders were slower than synthesis's own at 10 ns in the product stages and every sum but the accumulators, so they are used only there (`runs/speed_1.rst`, section 3). The products keep synthesis's trees.
- The focus sequencer of release 2.0 holds 38 more registers than release 1.3's, so its proof against release 1.3's RTL is not one to one and ended undecided within its 900 s budget; the port traces of all 11 runs, random traffic in 66 pairs of runs and the RTL's assertions stand instead. The recombiner and the rotation lane were proved equivalent to release 1.3's.
- The recombiner's new form has three branches that the bench does not reach (a sum that arrives while the hold register is full and the port takes a word in the same cycle), so branch coverage fell from 99.71% to 99.46%. A bench run with `beam_tready` toggled every cycle under a full hold register would reach them; the bench is locked in this release.
- The bench judges the register handshake latency only at 12.5 ns. At 10 ns the project's own test measures it (3 edges at ten phases), not the bench.
- The lanes stay packed west of the lane region's middle, as in release 1.3: spreading them along the data flow missed timing by 2.9 ns after the tree and failed global routing at the beam SRAMs (run `dataflow-1`).
- The four mutants that survive are equivalent at the ports, by the reasoning below, and each was also run against the unchanged RTL over 1.2 million cycles of random traffic with resets and test-mode windows, without a difference (evidence, not proof):
  - the subband counter's clear in the preparation state (`focus_sequencer.sv`), because the counter changes only in the beam pass and wraps to 0 at its end, so it is 0 in every other state;
  - the capture-valid flag losing its reset (`channelizer_fir.sv`), because the datapath clock runs during a core reset and its first edge loads the flag from the reset read-valid; a stale flag after a reset shorter than one cycle, which only scan mode allows, is dropped by the first butterfly's tag;
  - lane 1's clock gate taking an inverted scan enable (`clock_gate.sv`), because the lane gates save power only, and its scan enable is seen only through the scan chains, which the scan shift simulation of the netlist covers;
  - the reset term of the channelizer's clock enable (`channelizer.sv`), because every control flop of the datapath resets asynchronously and the stale data leave with invalid tags.
- The ECO changes met4 and via3 as well as the layers below them, so the ECO revision needs nine metal and via masks (li1, mcon, met1, via, met2, via2, met3, via3, met4).
- The ECO provision window's density is 58.7%, close to the specification's 60%, because the ECO group stands inside it.
- With `rst_core_n` held and the clocks running at 10 ns, 12 of the 15 clock gates are held open and the block draws 111.5 mW, above the workload's 85.0 mW. The drop scaled from the workload's is about 8.3 mV (an estimate); only the workload has been through sign-off's IR check.
- The flow times `scan_en` at a fifth of 10 ns, tighter than the capture mode's 40 ns. No pattern generator was run, so no capture pattern has been simulated.
- Sign-off reports no toggle coverage for this RTL, which it judges on lines and branches. The SRAMs have typical-only views, so every SRAM path, the power and the IR drop are estimates. Sign-off counts no glitch power.
- The focus sequencer's idle 24-bit words are not gated, because the functional ECO patches that unit.
- The kit's Verilog flop models fail the workload on the routed netlist in Verilator, so `make power-modes` uses its own flop and clock gate models (`tests/power_cells.sv`). The project's own RTL simulations use `tests/kit_cells.sv`.
- A four-state run that fails only through the SRAM model's clock rule ends with BENCH FAIL as its last line but with exit status 0; the project's scripts judge the last line.
- The models' minimum pulse widths carry no clock reconvergence removal, so they are pessimistic by up to about half a nanosecond at ss. A chip antenna check that reads only the abstract's areas leaves out the block's own metal on each pin's layer; the integration notes ask the chip for a margin.
- Sign-off's longest max delay figure (72.5 ns in release 2.0, 62.5 ns in release 1.3) is the sum of the distinct `set_max_delay` values over the modes (10, 12.5 and 50 ns), not a path's bound.
- The design is flat, so flat timing across a hierarchy has nothing to join.
