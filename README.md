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
functional ECO in which a ping start outranks a zone crossing. The base
carries spare cells, and the ECO revision differs from it in metal alone.

![Routed layout](doc/sabha_bf_layout.png)

The picture is the routed base of release 1.2, whose layout release 1.3
keeps, drawn by the flow
(`flow/final_image.tcl`): the history and snapshot SRAMs stand in the west
columns, the beam SRAMs in the east column, and the lanes in the middle.

## Status

**Release 1.3, signed off.** Release 1.3 is commit bf1e75a; the commits after it change only the README and run records. One `make signoff SIGNOFF_FLAGS=--release` on a clean checkout (run `full-9`, 51 min, on commit c6c9292, whose build inputs are those of the release commit) gave SIGNOFF PASS for `sabha_bf` (30 checks) and `sabha_bf-eco` (31 checks) in the functional, scan shift and scan capture modes, and every own check of both revisions passed. `make handoff handoff-check` then rebuilt and checked the views of both revisions with the comparisons below (run `handoff-6`). Nothing stands in `signoff/pending`. CI passed on a clean checkout (run `ci-14`).

Release 1.3 changes neither the function nor the RTL, and the rebuilt layout of both revisions is equal to release 1.2's. It adds the scan capture mode to sign-off, with `scan_mode` held at 1 and `scan_en` free, so that the capture cycle, the shift cycle and the scan enable's tree to 5,852 scan flops and seven clock gates are timed at every corner; the test protocol (specification, section 11.1) pulses one clock domain a capture cycle. The timing models are compared with the block over their tables, and a test model per corner is written from the capture constraints; the comparison found the reset arcs optimistic by up to 4.4 ns, and they now carry the block's 12.5 ns bound. The abstract's antenna figures are compared with the layout, and the GDS is read in a small chip top cell against the abstract; the flow's via cells now carry the block's name, and the hand-off GDS is the signed-off one. The integration notes give the power in every mode. The bench's last line reads BENCH FAIL when the SRAM model's clock rule breaks. The release is recorded in `runs/full_9.rst`.

Release 1.2 is commit cd30a65 (run `full-8`), release 1.1 commit dc7b8ff (run `full-5`) and release 1.0 commit 8ec9d79 (run `full-4`), and each still builds as it did. RTL freeze is at commit a620a94, and the ECO is a set of patches in `eco/` applied by make to a copy. `doc/integration.rst` gives what chip integration needs.

The table gives each target of the specification against the measured
figures of both revisions in releases 1.2 and 1.3. Release 1.3 figures come
from run `full-9` and release 1.2 figures from run `full-8`, each one `make
signoff` from a clean checkout, unless another run is named. Runs are
listed in `runs/runs.csv` and recorded in `runs/*.rst`.

| target | specification | 1.2 base | 1.2 ECO | 1.3 base | 1.3 ECO |
|---|---|---|---|---|---|
| core clock | 80 MHz at ss, 1.60 V, 100 C, 0.35 ns setup uncertainty, 5% derate | setup +0.526 ns | +0.486 ns | +0.526 ns | +0.486 ns |
| hold | 50 ps uncertainty, at ss and ff | +0.116 ns (ff) | +0.116 ns | +0.116 ns (ff) | +0.116 ns |
| register clock | 25 MHz, asynchronous | met, crossings pass | met, crossings pass | met, crossings pass | met, crossings pass |
| scan shift | 20 MHz, full scan | setup +2.913 ns, hold +0.116 ns, all nine chains shift | +2.872 ns, +0.116 ns, all nine chains shift | setup +2.913 ns, hold +0.116 ns, all nine chains shift | +2.873 ns, +0.116 ns, all nine chains shift |
| scan capture | 20 MHz, `scan_mode` 1, one clock domain a cycle (specification, section 11.1) | not timed | not timed | setup +2.913 ns (crossing, 12.5 ns bound), hold +0.116 ns (ff) | +2.873 ns, +0.116 ns |
| scan enable | settles within one tester period less its 10 ns input delay | not timed at sign-off | not timed | setup +32.287 ns (ss), hold +0.275 ns (ff), 5,852 flops (`make capture-report`) | +32.285 ns, +0.275 ns |
| port budgets | stave 4.5 ns, beam 5.5 ns, register 20 ns | met at ss, tt and ff | met | met at ss, tt and ff, in all three modes | met |
| clock tree | skew 0.65 ns, insertion 6.5 ns (specification, section 8.1) | 0.37 ns, 5.10 ns | tree frozen, 0.37 ns, 5.10 ns | 0.37 ns, 5.10 ns | tree frozen, 0.37 ns, 5.10 ns |
| SRAM read half cycle | positive at ss (specification, section 7.1) | +4.662 ns | | +4.662 ns | |
| outline | 5:1, 46% utilization | 5.000:1, 46.31% placed, 47.07% final | same | same layout | same |
| routing layers | met1 to met4 for signals, met5 for power | met, 0 router violations | met, 0 router violations | met, 0 router violations | met, 0 router violations |
| static IR drop | 3% per rail, 1% of it the block's | 0.38% (6.1 mV, estimate) | 0.38% | 0.38% (6.1 mV, estimate) | 0.38% |
| throughput | at most 6,400 cycles a snapshot | 5,641 | 5,641 | 5,641 | 5,641 |
| size | about 37,000 cells, limit 74,000 | 35,800 logic cells, 42,884 placed | 36,262, 42,884 | 35,800 logic cells, 42,884 placed | 36,262, 42,884 |
| ECO size | at most 300 cells added or moved | | 0 added, 0 moved, 0 removed; 128 spares taken, 97 gates left dead | | same |
| ECO masks | | | li1, mcon, met1 to met4 and via to via3; via4, met5 and the base layers unchanged | | same |
| revision (`ID`) | | 0x5AB00301 | 0x5AB00302 | 0x5AB00301 | 0x5AB00302 |
| power | workload at ss, goal 85 mW | 76.9 mW (estimate) | 76.9 mW | 76.9 mW (estimate); by mode in the integration notes, section 7 | 76.9 mW |
| DRC, LVS | clean | clean | clean | clean, on a GDS whose own cells carry the block's name | clean |
| equivalence | netlist equal to the RTL | proved | proved against the patched RTL, revision field included | proved | proved against the patched RTL, revision field included |
| cycle trace | base trace unchanged | unchanged in all 11 runs | differs only in snapshot 9 of the zones run and in `ID` reads | unchanged in all 11 runs | differs only in snapshot 9 of the zones run and in `ID` reads |
| coverage | lines, branches | 100%, 99.71% (toggles not reported) | 100%, 99.71% | 100%, 99.71% (toggles not reported) | 100%, 99.71% |
| mutants | at least 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 |
| timing models | | first table point, sampled ports | same | every port and arc at 4,536 table points a model, pin capacitances and limits; test model per corner | same |
| hand-off GDS | | not read as part of a chip | same | chip-context read, 380 kit and SRAM cells equal to their installed layouts | same |

The power of release 1.3 by mode at ss, from `make power-modes` on the
routed base of run `full-9` (run `power-4`, integration notes, section 7).
The SRAM column holds the specification's 6 mW a macro and their
typical-only view's clock energy, so it and every total are estimates.

| mode | total | SRAMs | standard cells |
|---|---|---|---|
| functional workload | 76.9 mW | 51.3 mW | 25.7 mW |
| idle, clocks running | 57.0 mW | 48.1 mW | 8.8 mW |
| core reset held, clocks running | 98.9 mW | 65.8 mW | 33.1 mW |
| scan shift at 20 MHz | 70.7 mW | 52.6 mW | 18.1 mW |
| leakage alone, ss / tt / ff | 0.41 / 0.14 / 0.14 mW | 0.14 mW at every corner | 0.26 mW / 0.2 uW / 0.5 uW |

The spares by group, the same in releases 1.2 and 1.3, from the spare
report of the routed base in run `full-9` (`make spare-report`). Their kinds and places are
given in the specification, section 13.1.

| group | place | spares | tie cells | area |
|---|---|---|---|---|
| ECO group | beside the focus sequencer's staging registers, inside the ECO provision window | 264 | 33 | 2,861.5 um2 |
| ten islands | ingress, channelizer west and east, snapshot buffer, sequencer, lanes south and north, beam buffer, recombiner, register file | 33 each | 5 each | 261.5 um2 each |
| all | | 594 | 83 | 5,476.5 um2 |

The workload power of release 1.3 by group, from sign-off's power check at
ss in run `full-9`, equal to release 1.2's (`make power-report` splits it
further by unit and cell kind). The SRAM figures rest on their typical-only
view.

| group | 1.3 base |
|---|---|
| SRAMs, fixed 6 mW each | 48.0 mW |
| SRAMs, clock energy | 3.3 mW |
| clock network | 7.5 mW |
| sequential | 8.2 mW |
| combinational | 9.9 mW |
| total | 76.9 mW |

## Building and testing

| command | what it does |
|---|---|
| `make test` | the CI test: sign-off's lock, design, bench, mutants and coverage checks, the model's self-checks, the three- and six-lane runs, synthesis and the flow through placement, the equivalence proof of the placed netlist, sign-off's early check of the placed layout and the floorplan check |
| `make final gds` | the base layout through routing, the final netlist, DEF and GDS |
| `make eco` | the ECO revision: the patches in `eco/` applied to a copy of the RTL, its synthesis, its synthesis onto the spare kinds, and the metal-only ECO stage on the base's routed database, to DEF, netlist and GDS |
| `make signoff` | both revisions from a clean checkout to GDS, the whole sign-off of each, and the project's own checks of each |
| `make checks` | the base's own checks: scan shift through all nine chains, four-state reset check, port cycle trace, clock bounds, capture report, ECO provision, spare report, floorplan, power report |
| `make capture-report` | the worst `scan_en` paths and crossings of the capture mode at ss, tt and ff, on sign-off's parasitics of the whole run (`make eco-capture` for the ECO revision) |
| `make power-modes` | the routed base's power at ss in the workload, idle, core reset and scan shift, and leakage at ss, tt and ff, from simulations of the final netlist |
| `make spare-report` | the spares and revision ties of the routed base by group and kind, checked against the plan in `flow/spare_plan.tcl`, and the scan chain lengths |
| `make power-report` | the base's power from the whole sign-off run by unit and cell kind, and the flops and SRAMs behind each clock gate with the share of edges it passes (part of `make checks`) |
| `make bank-activity` | the share of the workload's core cycles in which each large register bank loads new data |
| `make eco-checks` | the ECO's own checks: equivalence proof, spares taken, dead gates and tie moves against the patch's prediction with no cell added, removed or moved, port cycle trace against the base, scan shift, clock bounds and capture report on the ECO database |
| `make handoff handoff-check` | the hand-off views of both revisions (GDS, LEF, timing and test models at ss, tt and ff, netlist, SPEF, SDC by mode, pin order), their comparison with the routed databases over every table of every arc, the abstract's antenna figures against the layout, and a chip-context read of the GDS |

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
| `constraints/` | SDC by mode (functional, scan shift, scan capture) and for the flow |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing, ECO, hand-off and GDS scripts |
| `eco/` | the functional ECO and the revision field as patches to the RTL |
| `tools/` | everything that names the implementation tools |
| `signoff/` | sign-off configurations of both revisions, the specification's limits, open items |
| `runs/` | run table and run records |

## Open items

- The other mutants that survive are equivalent at the ports, by the reasoning below, and each was also run against the unchanged RTL over 1.2 million cycles of random traffic with resets and test-mode windows, without a difference (evidence, not proof):
  - the subband counter's clear in the preparation state (`focus_sequencer.sv`), because the counter changes only in the beam pass and wraps to 0 at its end, so it is 0 in every other state;
  - the capture-valid flag losing its reset (`channelizer_fir.sv`), because the datapath clock runs during a core reset and its first edge loads the flag from the reset read-valid; a stale flag after a reset shorter than one cycle, which only scan mode allows, is dropped by the first butterfly's tag;
  - lane 1's clock gate taking an inverted scan enable (`clock_gate.sv`), because the lane gates save power only, and its scan enable is seen only through the scan chains, which the scan shift simulation of the netlist covers;
  - the reset term of the channelizer's clock enable (`channelizer.sv`), because every control flop of the datapath resets asynchronously and the stale data leave with invalid tags.
- The ECO changes met4 and via3 as well as the layers below them. The held-net route, which should keep them, was tried twice and did not converge (`runs/spares_1.rst`, section 5), so the ECO revision needs nine metal and via masks (li1, mcon, met1, via, met2, via2, met3, via3, met4).
- The ECO provision window's density is 59.1%, just under the specification's 60%, because the ECO group stands inside it.
- The spare-kind synthesis maps the release 1.1 patch onto 102 gates, against the 76 that the full library gives, and the ECO stage took 26 spare buffers for slew and load. A spare flop's scan output may pass through the hold buffers that repair put on its scan path, which the spare report follows.
- Sign-off reports no toggle coverage for this RTL, which it judges on lines and branches.
- The SRAMs have typical-only views, so every SRAM path, the power and the IR drop are estimates. Sign-off counts no glitch power.
- The focus sequencer's idle 24-bit words (431 flops, 1.1 mW) are not gated, because the functional ECO patches that unit and its provision holds setup into its staging registers.
- The project's own RTL simulations use `tests/kit_cells.sv`, a model of the clock gate and tie cells' function, because the kit's own model let the cycle-based simulator take an enable that changed at the same edge (`runs/power_1.rst`, section 4). Sign-off's simulations use their own models.
- The design is flat, so flat timing across a hierarchy has nothing to join.
- The ECO patch reads `ping_seen` and `crossing_seen`, which the base already registers, so it takes no spare flop, against the requirements' estimate of about 40 gates and one flop. The ECO stage finds the changed registers over random patterns, and the equivalence proof of its result decides.
- The flow times `scan_en` at the functional period, to 10 ns from its pin, which is tighter than the capture mode's 40 ns, so the tree is built and sized for a tighter budget than sign-off's; the capture mode leaves 32 ns of setup unused.
- No pattern generator was run, so no capture pattern has been simulated; the capture mode is judged by timing alone.
- With `rst_core_n` held and the clocks running, 12 of the 15 clock gates are held open and the block draws 98.9 mW (run `power-4`), above the workload's 76.9 mW and the grid's design current of 50 mA. The drop scaled from the workload's is about 7.9 mV (0.49%, an estimate), within the block's 16 mV share, but no state other than the workload has been through sign-off's IR check.
- The kit's Verilog flop models fail the workload on the routed netlist in Verilator, so `make power-modes` uses its own flop and clock gate models (`tests/power_cells.sv`). The scan shift simulation still uses the kit's models and passes.
- A four-state run that fails only through the SRAM model's clock rule ends with BENCH FAIL as its last line but with exit status 0; the project's scripts judge the last line.
- The models' minimum pulse widths carry no clock reconvergence removal and are pessimistic by up to 0.509 ns at ss, against the comparison's allowance of a tenth of the insertion delay (0.527 ns). Model and block are both timed by the layout tool's timer, at table points, not between them.
- A chip antenna check that reads only the abstract's gate and diffusion areas leaves out the block's own metal on each pin's layer, up to 36% of the met2 side-area limit on `reg_addr[9]`; the integration notes ask the chip for a margin.
- Sign-off gives the longest max delay of release 1.3 as 62.5 ns, where the constraints' longest is the capture mode's 50 ns test-control bound; the difference was not traced.
