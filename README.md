# Sabha-BF

Sabha-BF is the focused cross-array receive beamformer of a wideband
Mills-cross sonar processor. It takes 32 staves of complex baseband at
200 kS/s each on an AXI4-Stream, splits each stave into 16 subbands with a
64-tap polyphase channelizer and a 16-point FFT, forms 32 receive beams in
every subband with chirp-z steering and range-zone focusing, and sums the
subbands by transmit fan into 128 pencil beams per snapshot on a second
AXI4-Stream. It is one flat sky130hd block (`sabha_bf`) at 80 MHz with three
rotation lanes, about 36,000 standard cells and eight 512x32 SRAMs, on a 5:1
die of 5,565 x 1,113 um.

![Routed layout](doc/sabha_bf_layout.png)

The picture is the routed layout of run `full-2`, drawn by the flow
(`flow/final_image.tcl`): the history and snapshot SRAMs stand in the west
columns, the beam SRAMs in the east column, and the lanes in the middle.

## Status

**Not signed off.** The second whole sign-off run (`full-2`, on the layout of commit c008e76) passed 28 checks, among them slack in both modes at ss, tt and ff, electrical, clocks, equivalence, RTL match, gate-level simulation, mutants, coverage, crossings, IR drop, routing, antennas and LVS. It failed only DRC, on five npc.2 spacing markers, which stand in `signoff/pending`. RTL freeze is declared at commit a620a94: from there an RTL change needs a reason from a report, a review or a failing test, and must keep the port cycle trace in `tests/port_trace.sha256`. The die is 5,564.40 x 1,112.88 um and the core 5,543.46 x 1,074.40 um. Figures below are from run `full-2` unless another run is named.

The table gives each target of the specification against the measured
figure, with the run that measured it. Runs are listed in `runs/runs.csv`
and recorded in `runs/*.rst`.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 80 MHz at ss, 1.60 V, 100 C | setup slack +0.681 ns | full-2 |
| hold, 50 ps uncertainty | ss and ff | +0.161 ns worst | full-2 |
| register clock | 25 MHz, asynchronous | slack met, crossings pass | full-2 |
| scan shift | 20 MHz, nine chains | timed in shift mode; shift simulation of all chains passes | full-2, `make checks` |
| port budgets | stave 4.5 ns, beam 5.5 ns, register 20 ns | met in func at every corner | full-2 |
| outline | 5:1, 46% utilization placed | 5.000:1, 46.5% placed, 47.1% final | check_floorplan, full-2 |
| routing layers | met1 to met4 signals, met5 power | met, 0 router violations | full-2 |
| static IR drop | 3% per rail | 0.35% VDD, 0.46% VSS (estimate: typical-only SRAM power) | full-2 |
| throughput | at most 6,400 cycles a snapshot | 5,641 | bench saturate |
| size | about 37,000 cells | 35,767 logic cells at three lanes | full-2 |
| power | workload at ss | 96.9 mW (estimate: SRAMs at 6 mW) | full-2 |
| DRC, LVS | clean | LVS pass, DRC 5 npc.2 markers (open) | full-2 |

## Building and testing

| command | what it does |
|---|---|
| `make test` | the CI test: sign-off's lock, design, bench, mutants and coverage checks, the model's self-checks, the three- and six-lane runs, synthesis and the flow through placement, the equivalence proof of the placed netlist, sign-off's early check of the placed layout and the floorplan check |
| `make final gds` | the layout through routing, the final netlist, DEF and GDS |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off run and the project's own checks (scan shift, four-state reset check, port cycle trace, clock figures, floorplan) |
| `make checks` | the project's own checks alone |

`.ci/run` calls `make test` with an empty home folder. The build goes to
`build/`, which is not committed.

The project needs these installed tools: the machine's `signoff` command,
which is the project's sign-off; the synthesis, layout, simulation and
equivalence tools named with their versions in `tools/README.rst`;
Verilator, OpenROAD and KLayout; Python 3 with NumPy; the sky130A kit with
sky130_fd_sc_hd and sky130_sram_macros under `PDK_ROOT`; and the flow
platform files under `FLOW_HOME`.

## Contents

| folder | content |
|---|---|
| `doc/` | specification, interface specification, design review record |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level bench and SRAM simulation model |
| `model/` | bit-exact reference model, its self-checks and the vector generator |
| `tests/` | generated vectors (`tests/cases/`) and the project's own check scripts |
| `constraints/` | SDC by mode (functional, scan shift) and for the flow |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing and GDS scripts |
| `tools/` | everything that names the implementation tools |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `runs/` | run table and run records |

## Open items

- DRC: five npc.2 markers (see `signoff/pending`); the post-route repair's legalisation must give the tie cells their padding.
- Mutant survivors: a redundant reset of the subband counter in the preparation state (equivalent), a lost reset of the channelizer's capture-valid flag (the core reset run does not hit a job window), scan-enable and SRAM-select mutants that change only idle behaviour, and in control logic the read-data load enable, the reset term of the channelizer's clock enable and one acknowledge term; the bars pass (26 of 30, control met), but the second of these wants a core reset during a job.
- The design is flat, so flat timing across a hierarchy has nothing to join.
- Clock skew of clk_core is 0.52 ns in run full-1; the specification states no bound yet, and `tests/clock_report.tcl` reports it.
- The functional ECO revision is not built yet.
- The SRAMs have typical-only views, so every SRAM path, the power and the IR drop are estimates.
