run,stage,lanes,cells,registers,cell_area_um2,wns_ns,tns_ns,hold_ns,overflow,drc,record
unit-stave_ingress,synthesis of one unit,4,2430,820,28665.0,3.83,0.00,,,,unit_trials.rst
unit-channelizer,synthesis of one unit,4,10897,1764,108766.8,0.02,0.00,,,,unit_trials.rst
unit-snapshot_buffer,synthesis of one unit,4,213,106,3136.8,5.19,0.00,,,,unit_trials.rst
unit-focus_sequencer,synthesis of one unit,4,2494,384,23354.9,0.03,0.00,,,,unit_trials.rst
unit-rotation_lane,synthesis of one unit,1,5209,466,42902.4,0.08,0.00,,,,unit_trials.rst
unit-rotation_array,synthesis of one unit,4,20780,1868,172161.4,0.08,0.00,,,,unit_trials.rst
unit-rotation_array-3,synthesis of one unit,3,15668,1401,129315.3,0.05,0.00,,,,unit_trials.rst
unit-beam_buffer,synthesis of one unit,4,429,138,4862.2,5.18,0.00,,,,unit_trials.rst
unit-recombiner,synthesis of one unit,4,848,248,9496.6,0.06,0.00,,,,unit_trials.rst
unit-register_file,synthesis of one unit,4,2365,817,32825.2,1.40,0.00,,,,unit_trials.rst
unit-register_port,synthesis of one unit,4,180,89,2597.5,8.78,0.00,,,,unit_trials.rst
synth-top-1,synthesis,4,41775,6291,396866.8,0.07,0.00,,,,synth_top.rst
synth-top-2,synthesis,4,41911,6291,397773.9,0.13,0.00,,,,synth_top.rst
equiv-synth-1,equivalence of the synthesized netlist,4,41911,6291,397773.9,,,,,,equiv_synth.rst
place-1,placement with scan (3_place),4,45583,6291,437187,0.418,0.000,-0.150,,,place_early.rst
synth-top-lanes3,synthesis,3,36531,5821,353950.7,0.12,0.00,,,,synth_top.rst
ci-1,clean copy through .ci/run (make test),4,45583,6291,437187,0.418,0.000,-0.150,,,place_early.rst
full-1,whole sign-off (make signoff),3,40364,5821,410460,-0.664,,0.076,0,0,full_1.rst
full-2,whole sign-off after closure,3,47964,5821,469480,0.681,0.000,0.161,,5,full_2.rst
full-3,whole sign-off after the npc.2 fix,3,48526,5821,462072,0.493,0.000,0.169,0,0,full_3.rst
trial-hold-1,routed repair at a 0.05 ns hold margin (slack and electrical checks),3,47093,5821,,0.493,0.000,0.118,,,full_3.rst
trial-padding-1,padding in each legalizing stage and a 0.05 ns hold margin (slack and electrical checks),3,47750,5821,,0.616,0.000,0.129,,,full_3.rst
eco-1,ECO stage and sign-off without the decks on a copy of the full-2 base,3,47961,5821,469462,0.681,0.000,0.161,,,eco_1.rst
layout-4,sign-off's layout checks of the rebuilt base with --record,3,47750,5821,456829,0.616,0.000,0.129,,0,full_3.rst
handoff-1,hand-off views of both revisions and their checks,3,,,,,,,,,handoff_views.rst
eco-2,whole sign-off of the ECO revision on the rebuilt base with --record,3,47747,5821,456832,0.616,0.000,0.129,,0,eco_1.rst
full-4,both revisions from a clean checkout with --release (make signoff),3,47750,5821,456829,0.616,0.000,0.129,0,0,full_4.rst
power-0,sign-off's power check on the release 1.0 base (layout of full-4),3,47750,5821,456829,0.616,0.000,0.129,,0,power_1.rst
power-1,SRAM clock gates (power check),3,,5829,,,,,,,power_1.rst
power-2,configuration and FIFO clock gates with the frozen outline (power; slack and clocks checks),3,,5829,,0.533,0.000,0.122,,,power_1.rst
trial-pl-1,timing-driven placement without its own buffering (power check),3,,5829,,,,,,,power_1.rst
trial-dens-1,placement density 0.65 (whole sign-off of the base; ECO provision failed),3,47272,5829,451278,0.752,0.000,0.124,0,0,power_1.rst
trial-dens-2,placement density 0.6 (power check and ECO provision),3,,5829,,,,,,,power_1.rst
rec-5,figures of both revisions of commit d28c83b with --record (selected checks),3,46903,5829,456171,0.543,0.000,0.125,,,full_5.rst
full-5,both revisions from a clean checkout of release 1.1 with --release (make signoff),3,46903,5829,456171,0.543,0.000,0.125,0,0,full_5.rst
handoff-3,hand-off views of both revisions of release 1.1 and their checks,3,,,,,,,,,full_5.rst
full-6,release 1.1 repeated on a new machine from a clean checkout of ecf1f66 with --release (make signoff),3,46903,5829,456171,0.543,0.000,0.125,0,0,full_6.rst
handoff-4,hand-off views of both revisions of release 1.1 and their checks on the new machine,3,,,,,,,,,full_6.rst
trial-sp-1,placement with the first spare plan (4080 um2) and the placer's own buffering kept,3,,5852,,0.218,0.000,0.292,,,spares_1.rst
trial-sp-2,placement with the first spare plan and buffering left to the electrical repair (checks of the routed base with --only),3,,5852,,0.431,0.000,0.115,,,spares_1.rst
trial-eco-1,metal-only ECO on drive 1 spares without buffers (checks with --only; electrical failed),3,,5852,,,,,,,spares_1.rst
trial-eco-2,metal-only ECO with spare buffers and backward mapping (checks with --only; electrical failed),3,,5852,,,,,,,spares_1.rst
trial-eco-3,metal-only ECO on drive 2 spares with antenna bridges at a 30% margin (checks with --only),3,,5852,,0.486,0.000,0.116,,,spares_1.rst
trial-eco-4,metal-only ECO with antenna bridges for real faults only (checks with --only),3,,5852,,0.486,0.000,0.116,,0,spares_1.rst
trial-held-1,held-net route of the ECO with the changed nets' detailed route on met1 to met3 (stopped),3,,,,,,,,165,spares_1.rst
trial-held-2,held-net route of the ECO with the changed nets on met1 to met3 (stopped),3,,,,,,,,106,spares_1.rst
rec-7,figures of the release 1.2 base with --record (selected checks),3,,5852,466780,0.526,0.000,0.116,,,full_7.rst
rec-7e,figures of the release 1.2 ECO revision with --record (selected checks),3,,5852,466780,0.486,0.000,0.116,,,full_7.rst
full-7,both revisions from a clean checkout of 8d1480a with --release (base signed off; stopped in the ECO stage on a missing prerequisite),3,42884,5852,466781,0.526,0.000,0.116,0,0,full_8.rst
ci-12,CI (.ci/run with an empty home folder) on a clean checkout of cd30a65,3,,,,,,,,,full_8.rst
full-8,both revisions from a clean checkout of release 1.2 (cd30a65) with --release (make signoff),3,42884,5852,466781,0.526,0.000,0.116,0,0,full_8.rst
handoff-5,hand-off views of both revisions of release 1.2 and their checks,3,,,,,,,,,full_8.rst
ci-13,CI (.ci/run with an empty home folder) on a clean checkout of 4b55a8c,3,,,,,,,,,full_8.rst
bench-sram-1,bench runs of the unchanged design and of release 1.1's SRAM clock gate mutants in both simulators,3,,,,,,,,,bench_sram_rule.rst
rec-8,figures of the release 1.3 base with --record (selected checks) on a layout equal to release 1.2's,3,,5852,466781,0.526,0.000,0.116,,,full_9.rst
rec-8e,figures of the release 1.3 ECO revision with --record (selected checks),3,,5852,466781,0.486,0.000,0.116,,,full_9.rst
models-1,timing models of both revisions of release 1.2 compared with the blocks over their tables,3,,,,,,,,,handoff_models.rst
chip-1,abstract antenna figures and chip-context read of the GDS on release 1.2's databases,3,,,,,,,,,handoff_chip.rst
trial-cap-1,capture mode on the release 1.2 base (timing and crossings checks): scan_en pairs across the clocks failed the crossing bound,3,,5852,,-5.212,,0.116,,,full_9.rst
trial-cap-2,capture mode with a false path on those pairs: constrained check failed for want of a bound,3,,5852,,0.526,0.000,0.116,,,full_9.rst
trial-cap-3,capture mode with a one-period bound on those pairs: slack constrained exceptions and sdc pass,3,,5852,,0.526,0.000,0.116,,,full_9.rst
full-9,both revisions from a clean checkout of c6c9292 with --release (make signoff),3,42884,5852,466781,0.526,0.000,0.116,0,0,full_9.rst
handoff-6,hand-off views of both revisions of release 1.3 and their checks (dd3b3b4),3,,,,,,,,,full_9.rst
power-3,power by mode of the release 1.2 base from simulations of the routed netlist (make power-modes),3,,,,,,,,,power_3.rst
power-4,power by mode of the release 1.3 base of run full-9 (make power-modes),3,,,,,,,,,full_9.rst
ci-14,CI (.ci/run with an empty home folder) on a clean checkout of bf1e75a,3,,,,,,,,,full_9.rst
speed-1,release 1.3's routed base timed in func100 at ss tt and ff on sign-off's parasitics of run full-9 (make path-classes),3,,5852,,-1.974,-816.911,0.116,,,speed_1.rst
l1,release 1.3 RTL synthesized and laid out for 10 ns; sign-off slack and electrical with --only,3,39632,5829,435084,0.350,0.000,0.122,78,0,speed_1.rst
dataflow-1,lane and sequencer regions along the data flow at placement (stopped at global route),3,39632,5829,,-2.944,-686.483,0.150,21477,,speed_1.rst
l5,release 2.0 RTL (beam_tready and the sequencer's staging) laid out for 10 ns; sign-off slack and electrical with --only,3,40162,5867,438651,0.700,0.000,0.123,12,0,speed_1.rst
syn-high,synthesis of release 1.3 RTL at 10 ns at high effort,3,38741,5829,,,,,,,speed_1.rst
syn-max,synthesis of release 1.3 RTL at 10 ns at the highest effort,3,37968,5829,,,,,,,speed_1.rst
l6,release 2.0 RTL with synthesis at the highest effort (stopped after the clock tree stage),3,38022,5867,,-2.477,-666.587,0.106,154,,speed_1.rst
cts-1,clock tree with clkbuf_8 and clkbuf_16 only and 400 um between buffers on run l5's placement,3,40162,5867,,0.089,,0.150,,,speed_1.rst
cts-2,clock tree with clock gate copies on run l5's placement,3,40162,5867,,0.125,,0.150,,,speed_1.rst
l7,highest-effort synthesis with scan_mode held in the flow and clock gate copies,3,38132,5867,438558,0.374,0.000,0.113,138,0,speed_1.rst
area-goal-1,synthesis for area at 10 ns through placement,3,39854,5867,,,,,,,speed_1.rst
area-recover-1,area recovery on paths with slack at placement (repair_timing -recover_power) on run l7,3,38132,5867,438558,-0.331,-2.649,,,,speed_1.rst
l8,synthesis at medium effort with scan_mode held and clock gate copies; sign-off slew failed,3,40168,5867,437767,0.196,0.000,0.121,269,0,speed_1.rst
l9,as l8 without clock gate copies; sign-off slew failed on the unbuffered scan_mode net,3,40168,5867,437767,0.452,0.000,0.107,264,0,speed_1.rst
l10,scan_mode free in the flow with its paths bounded by one shift period; the ECO ran out of spares of two kinds,3,40168,5867,438011,0.547,0.000,0.133,174,0,speed_1.rst
l11,ECO group sized on the release 2.0 patch; sign-off slack and electrical with --only; metal-only ECO,3,40168,5867,437623,0.442,0.000,0.128,,0,speed_1.rst
rec-10,figures of the release 2.0 base with --record (selected checks),3,40160,5867,485480,0.442,0.000,0.128,,,speed_1.rst
rec-10e,figures of the release 2.0 ECO revision with --record (selected checks),3,39986,5867,485480,,,,,,speed_1.rst
full-10,both revisions from a clean checkout of 10c3d10 with --release (base SIGNOFF PASS; ECO failed slew by 0.03 ns; reset X-check failed on assertions before the first reset),3,40160,5867,485476,0.442,0.000,0.128,,0,speed_1.rst
ci-15,CI (.ci/run with an empty home folder) on a clean checkout of 10c3d10,3,,,,,,,,,speed_1.rst
power-5,power by mode at 10 ns on the routed base of run l11 (make power-modes),3,,,,,,,,,speed_1.rst
ir100-1,sign-off's power and IR checks alone with the power mode func100 and the workload at 10 ns,3,,,,,,,,,speed_1.rst
ci-16,CI (.ci/run with an empty home folder) on a clean checkout of b3061fd,3,,,,,,,,,speed_1.rst
handoff-7,hand-off views of both revisions of release 2.0 with the grade's models and their checks (b3061fd build),3,,,,,,,,,speed_1.rst
full-11,both revisions from a clean checkout of b3061fd with --release (make signoff),3,40160,5867,485476,0.442,0.000,0.128,,0,speed_1.rst
checks-11,the base's own checks from the spare report on in the full-11 clone at 01f9e00,3,,,,,,,,,speed_1.rst
base-21,release 2.0 rebuilt at edcdd0e (build inputs of 01f9e00) with sign-off's parasitics and power checks alone; clock arrival and cells by kind,3,40160,5867,485476,,,,,0,recovery_1.rst
base-21-p100,power by state at 10 ns on the routed base of run base-21 (make power-modes),3,,,,,,,,,recovery_1.rst
base-21-p125,power by state at 12.5 ns with the func constraints on the routed base of run base-21 (make power-modes),3,,,,,,,,,recovery_1.rst
area-1,placement repair margins of 10% for slew and 0 for capacitance on release 2.0's RTL,3,40160,5867,,,,,,0,recovery_1.rst
area-2,area-1 with synthesis reading the floorplan of a first netlist; sign-off slack and electrical with --only,3,,5867,,0.711,0.000,0.129,,0,recovery_1.rst
area-3,area-2 with cells sized down on routed paths with more than 1 ns of slack; sign-off slack and electrical with --only,3,,5867,,0.771,0.000,0.123,,0,recovery_1.rst
area-4,area-3 with the sequencer's flops at twice the drive after routing; both revisions' slack and electrical with --only,3,,5867,,0.695,0.000,0.127,,0,recovery_1.rst
reset-1,core reset gates in their first form (flags ORed in each submodule); sign-off bench coverage and mutants with --only: mutants 24 of 30,3,,5867,,,,,,,recovery_1.rst
reset-2,core reset gates with one flag vector a gate; bench coverage and mutants with --only: 27 of 30 and 18 of 20,3,,5867,,,,,,,recovery_1.rst
reset-3,core reset gates with the enables as selects by the reset; bench coverage mutants and gatesim with --only; power by state at 10 and 12.5 ns,3,40071,5867,,0.638,0.000,0.108,,0,recovery_1.rst
trunk-3,own clock trunk and leaves balanced on placement estimates (release 2.0 placement),3,,,,,,,,0,recovery_1.rst
trunk-5,own clock trunk balanced on global routes,3,,,,,,,,0,recovery_1.rst
trunk-7,own clock trunk balanced again after repair on a trial route; sign-off clocks failed on slew,3,,,,,,,,0,recovery_1.rst
trunk-9,own clock trunk with small leaf clusters spanning twice as far; sign-off clocks slack and electrical with --only,3,,,,0.444,0.000,0.104,,0,recovery_1.rst
integ-1,the three changes together; sign-off parasitics slack electrical clocks and power with --only; power by state at 10 ns,3,,5867,,0.643,0.000,0.135,,0,recovery_1.rst
rec-base,sign-off of the base with --record and --only (bench size placement routing power slack constrained exceptions),3,39956,5867,487177,0.603,0.000,0.136,,0,recovery_1.rst
rec-eco,sign-off of the ECO revision with --record and --only (the same and frozen and goals),3,39831,5867,487177,0.601,0.000,0.137,,0,recovery_1.rst
kinds-21,cells by kind on the placed and final base built from the release's inputs (make cell-kinds),3,,,,,,,,,recovery_1.rst
power-6,power by state at 10 ns on the routed base of the release's inputs with the parasitics of run rec-base (make power-modes),3,,,,,,,,,recovery_1.rst
power-7,power by state at 12.5 ns with the func constraints on the same base (make power-modes),3,,,,,,,,,recovery_1.rst
handoff-8,hand-off views of both revisions of release 2.1 and their checks (build of the release's inputs),3,,,,,,,,,recovery_1.rst
ci-17,CI (.ci/run with an empty home folder) on a clean checkout of 0365610,3,,,,,,,,,recovery_1.rst
full-12,both revisions from a clean checkout of f9849f4 with --release (make signoff),3,39956,5867,487177,0.603,0.000,0.136,,0,recovery_1.rst
arrival-21,clk_core stage by stage on the build of the release inputs with the parasitics of run rec-base (make clock-arrival),3,,,,,,,,,recovery_1.rst
ci-18,CI (.ci/run with an empty home folder) on a clean checkout of c7605e9,3,,,,,,,,,recovery_1.rst
seq-1,focus sequencer proved equal to release 1.3's at its ports from reset by induction with relations (make sequencer-proof),3,,,,,,,,,sequencer_proof.rst
seq-2,focus sequencer proved equal to release 1.3's by a cut at registers of the same name and a bounded base,3,,,,,,,,,sequencer_proof.rst
seq-3,focus sequencer against release 1.3 with the equivalence tool at 3600 s on two threads: no answer,3,,,,,,,,,sequencer_proof.rst
seq-4,focus sequencer against release 1.3 with ABC pdr and dprove on the miter without relations: no answer,3,,,,,,,,,sequencer_proof.rst
mutant-proofs-1,proofs of release 2.1's mutant survivors and of the two forms of the gate enables against the RTL from reset (make mutant-proofs),3,,,,,,,,,mutant_proofs_1.rst
mut-s1,sign-off's mutant draw at seed 1 on release 2.1's RTL and bench (--only mutants --seed 1): 26 of 30 and 17 of 20,3,,,,,,,,,verification_1.rst
mut-s2,sign-off's mutant draw at seed 2 on release 2.1's RTL and bench: 25 of 30 and 17 of 20,3,,,,,,,,,verification_1.rst
mut-s3,sign-off's mutant draw at seed 3 on release 2.1's RTL and bench: 27 of 30 and 20 of 20,3,,,,,,,,,verification_1.rst
scan-gate-1,scan shift of the routed base with lane 1's clock gate test enable inverted (make scan-gate-inverted): chains 4 and 5 fail,3,,,,,,,,,verification_1.rst
toggle-1,toggle coverage of release 2.1's eleven runs by module (make toggle-coverage): 94.71% of 8821 bits,3,,,,,,,,,verification_1.rst
mut-e300,sign-off's mutant draw on the first form of the gate enables (e300c09) in a scratch worktree: 24 of 30,3,,,,,,,,,verification_1.rst
probe-final,gate enable probe on release 2.1 and the first form (make gate-enable-probe): 71 caught and 4 counted apart of 84 with 9 neither,3,,,,,,,,,verification_1.rst
survivor-proofs-1,proofs of the seed 2 and 3 survivors (make survivor-proofs),3,,,,,,,,,verification_1.rst
recombiner-proof-1,the recombiner's hold register never meets a new fan sum (make recombiner-proof),3,,,,,,,,,verification_1.rst
bc-1,sign-off's bench and coverage on the new bench: the stress run's last phase fails (found fault) and coverage cannot judge,3,,,,,,,,,verification_1.rst
vcov-1,bench and coverage on a scratch design description whose stress run leaves out its last phase: 100% lines and branches,3,,,,,,,,,verification_1.rst
trace-22,port trace of the eleven recorded runs on the new bench (make port-trace): unchanged,3,,,,,,,,,verification_1.rst
ecotrace-22,ECO trace on the new bench (make eco-trace): only the ID reads and snapshot 9 of zones differ,3,,,,,,,,,verification_1.rst
vmut-s0,sign-off's default mutant draw on a scratch design description without the stress run: 27 of 30 and 19 of 20,3,,,,,,,,,verification_1.rst
vmut-s1,mutant draw at seed 1 on the same scratch description: 26 of 30 and 18 of 20,3,,,,,,,,,verification_1.rst
vmut-s2,mutant draw at seed 2 on the same scratch description: 26 of 30 and 17 of 20,3,,,,,,,,,verification_1.rst
vmut-s3,mutant draw at seed 3 on the same scratch description: 27 of 30 and 20 of 20,3,,,,,,,,,verification_1.rst
veco-cov,ECO revision's bench and coverage on a scratch description whose stress run leaves out its last phase: 100% lines and branches,3,,,,,,,,,verification_1.rst
veco-mut,ECO revision's default mutant draw without the stress run: 27 of 30 and 19 of 20,3,,,,,,,,,verification_1.rst
vgates,gate simulations of the base's netlists on the scratch description without the failing phase: 24 of 24,3,,,,,,,,,verification_1.rst
toggle-2,toggle coverage of the twelve runs by module without the stress run's last phase (make toggle-coverage): 96.45% of 8821 bits,3,,,,,,,,,verification_1.rst
lane-1,lane clock check of the nine lane gate mutants with the sequencer driving the lanes: undecided,3,,,,,,,,,verification_1.rst
probe-2,gate enable probe with the lane clock check on the new bench (4 threads): the nine lane mutants neither caught nor proved,3,,,,,,,,,verification_1.rst
full-13,both revisions from a clean checkout of beb787b (make signoff): SIGNOFF OPEN on the listed rows only; netlists and DEFs identical to full-12,3,39956,5867,487177,0.603,0.000,0.136,,0,verification_1.rst
ci-19,CI (.ci/run with an empty home folder) on a clean checkout of c2cd1e7: passes in 24 min,3,,,,,,,,,verification_1.rst
gds-1,release 2.1's base GDS against itself (make gds-layers): PASS with 51 of 51 layers identical in 329 s,3,,,,,,,,,gds_layers_1.rst
gds-2,release 2.1's ECO GDS against its base (make gds-layers): PASS with only mcon and met1 to met4 and their vias differing in 476 s,3,,,,,,,,,gds_layers_1.rst
gds-3,release 2.1's base GDS against copies with one change each (make gds-layers): a moved poly shape and changed diff or li1 in a kit cell and an added pwell layer fail; a moved met1 shape and label pass,3,,,,,,,,,gds_layers_1.rst
eco-fix-1,metal-only ECO stage of the fixed base on release 2.1's routed base: new register on spare_registers_10; 26 spares and 4 dead buffers taken; proved equal; 13 pins over the slew limit,3,,5883,,0.422,0.000,0.135,,0,eco_flop_1.rst
eco-eco-1,metal-only ECO stage of the fixed ECO revision on release 2.1's routed base: new register on spare_registers_10; 181 spares and 5 dead buffers taken; proved equal; 8 pins over the slew limit,3,,5883,,0.422,0.000,0.135,,0,eco_flop_1.rst
eco-fix-2,metal-only ECO stage of the fixed base on release 2.1's routed base: one tie move and one mux2_1 and one inv_2 in the register island beside the new register on spare_registers_10; 4 spares taken; proved equal; no pin over the slew limit (port reset net 0.739 ns),3,,5883,,0.422,0.000,0.135,,0,eco_flop_1.rst
eco-eco-2,metal-only ECO stage of the fixed ECO revision on release 2.1's routed base: the same port change and the sequencer patch; 152 spares taken; proved equal; 6 pins over the slew limit on the port reset net (0.775 ns),3,,5883,,0.422,0.000,0.133,,0,eco_flop_1.rst
trace-23,port traces of release 2.1 and of both fixed revisions (make trace-compare): rtl/ reproduces release 2.1's record; the fixed revisions differ from it only in the ID reads and the ECO's snapshot 9 of zones; job_reset holds reg_ack one more clk_reg edge during its core reset,3,,,,,,,,,trace_1.rst
trace-23-bad,the same comparison on a copy of the fixed base's traces with one beam word changed (make trace-compare-bad): fails as it must,3,,,,,,,,,trace_1.rst
ecotrace-23,ECO trace of the fixed revisions (make eco-trace): both match their new records of twelve runs; they differ only in the ID reads and in snapshot 9 of zones and snapshot 32 of stress,3,,,,,,,,,trace_1.rst
zone-mutant-1,stress run on the fixed base without the focus sequencer's zone 15 term: fails in snapshot 17 of zone_sweep with ZONE_COUNT 31 and passes with the former case,3,,,,,,,,,trace_1.rst
bench-fix-1,the twelve bench runs of both fixed revisions at 12.5 ns and 10 ns (tests/bench_100.sh with BENCH_100_DESIGN): all pass,3,,,,,,,,,trace_1.rst
bench-fix-assert-1,scratch builds of both fixed revisions with the RTL's assertions: the twelve bench runs at 12.5 ns and 10 ns all pass,3,,,,,,,,,trace_1.rst
lane-idle-bound,lane gate idle check with each term of its bound weakened on the register port fix's RTL (twelve runs from zeros): every weakened form fails and the written form passes with the enable open at exactly the allowed edges,3,,,,,,,,,lane_gate_idle_1.rst
lane-idle-port,lane gate idle check on the register port fix's RTL: 60 of 60 runs pass and the nine lane mutants are caught,3,,,,,,,,,lane_gate_idle_1.rst
lane-idle-eco,lane gate idle check on the RTL with the sequencer and register port patches (+revision=eco): 60 of 60 runs pass and the nine lane mutants are caught,3,,,,,,,,,lane_gate_idle_1.rst
probe-3,gate enable probe with the lane gate idle check at c06de78 (4 threads): 83 caught and 5 proved of 88 with none failed; GATE PROBE PASS in 1813 s,3,,,,,,,,,lane_gate_idle_1.rst
probe-4,gate enable probe with the lane gate idle check at 2f4537c (make gate-enable-probe with 4 threads): 83 caught and 5 proved of 88 with none failed; GATE PROBE PASS in 1758 s,3,,,,,,,,,lane_gate_idle_1.rst
lane-idle-port-2,lane gate idle check on the RTL with the register port patch of a28927b: 60 of 60 runs pass and the nine lane mutants are caught,3,,,,,,,,,lane_gate_idle_1.rst
lane-idle-eco-2,lane gate idle check on the RTL with the sequencer patch and the register port patch of a28927b (+revision=eco): 60 of 60 runs pass and the nine lane mutants are caught,3,,,,,,,,,lane_gate_idle_1.rst
lane-idle-base-3,lane gate idle check on the fixed base's RTL (register port patch of a28927b and revision 0x03) with the bench of 4d1f3f4 and +revision=base: 60 of 60 runs pass and the nine lane mutants are caught,3,,,,,,,,,lane_gate_idle_1.rst
lane-idle-eco-3,lane gate idle check on the fixed ECO's RTL (sequencer patch; register port patch of a28927b; revision 0x04) with the bench of 4d1f3f4 and +revision=eco: 60 of 60 runs pass and the nine lane mutants are caught,3,,,,,,,,,lane_gate_idle_1.rst
fix-el-1,sign-off's slack; electrical; frozen; clock and crossing checks on eco-fix-2 (the metal-only fixed base): electrical FAIL with 6 pins over the slew limit on the port reset net (spare_registers_10/RESET_B 0.7507 ns against 0.75); the others pass,3,,,,0.603,0.000,0.128,,,port_fix_1.rst
eco-el-1,the same checks on eco-eco-2 (the metal-only fixed ECO revision): electrical FAIL with 6 pins over on the port reset net (0.7863 ns); the others pass,3,,,,0.602,0.000,0.126,,,port_fix_1.rst
trial-30,all-layer trial: rtl/ with the register port fix (release 2.1's ID) through the whole flow and sign-off: every check passes but the record's figures and the pending rows of the fault that nothing failed under,3,39545,,453140,0.275,0.000,0.136,,0,port_fix_1.rst
trace-30,port trace of release 3.0's rtl/ (make port-trace): all twelve runs give the recorded digests of the fixed base; the record written again from rtl/ differs only in its header,3,,,,,,,,,port_fix_1.rst
rec30-base,sign-off --record on release 3.0's base (size; placement; electrical; slack; routing; power; bench; constraints): every check passes and the figures are recorded,3,39615,,475536,0.430,0.000,0.130,,0,port_fix_1.rst
rec30-eco,the same on release 3.0's ECO revision with the frozen check: every check passes and the figures are recorded,3,39362,,475536,0.430,0.000,0.130,,0,port_fix_1.rst
ci-20,CI (.ci/run with an empty home folder) on a clean checkout of 5a7a972 with a release run beside it: passes in 31 min,3,,,,,,,,,port_fix_1.rst
full-14,release run: make signoff SIGNOFF_FLAGS=--release on a clean checkout of aef2fa4: SIGNOFF PASS for sabha_bf (30 checks); own checks pass but eco-provision (stale leaf size of 16) and the gate probe's first form (ID 0x01); still running at landing,3,39615,5891,475536,0.430,0.000,0.130,,0,port_fix_1.rst
eco14,sign-off --release of the ECO revision on a build of aef2fa4's inputs (base products identical by hash to full-14's): SIGNOFF PASS for sabha_bf-eco (31 checks),3,39362,5891,475536,0.430,0.000,0.130,,0,port_fix_1.rst
ecochecks14,make eco-checks on that build: equivalence; spares and dead gates as predicted; ECO trace of 12 runs; scan shift; inverted scan gate; clock report; capture report; bench at 10 ns; latency; reset X-check; GDS layers (mcon and met1 to met4 with vias differ); spare route: all pass,3,,,,,,,,,port_fix_1.rst
handoff-9,make handoff handoff-check on that build: views of both revisions made again; every check passes,3,,,,,,,,,port_fix_1.rst
probe-5,make gate-enable-probe on release 3.0 with the first form run at release 2.1's ID value: GATE PROBE PASS with 83 caught and 5 proved of 88 and none open (1725 s),3,,,,,,,,,port_fix_1.rst
flow-31,make final gds on the fixed stave ingress (main build): routed with 0 router violations and 0 antenna violations; the flow's own timing at 10 ns +0.209 ns setup and +0.137 ns hold; placed 2769241 um2,3,,,,0.209,0.000,0.137,,0,ingress_fix_1.rst
pre-31,sign-off --only slack electrical on that layout: PASS; func100 setup +0.419 ns and hold +0.134 ns,3,,,,0.419,0.000,0.134,,,ingress_fix_1.rst
trace-31,make port-trace on the fixed stave ingress with release 3.0's bench: PORT TRACE PASS 12 runs against release 3.0's record,3,,,,,,,,,ingress_fix_1.rst
bench13-1,sign-off --only lock design bench mutants coverage with the case as a thirteenth bench run: design FAIL (bench/runs: 13 runs; at most 12); bench coverage and mutants pass,3,,,,,,,,,ingress_fix_1.rst
trace-32,port trace record of both revisions with the case in the stress run: only the stress digest changes (identical to the old trace through core edge 324544),3,,,,,,,,,ingress_fix_1.rst
trace-33,make trace-compare: release 2.1 reproduced and both fixed revisions differ from it only as listed; TRACE COMPARE PASS,3,,,,,,,,,ingress_fix_1.rst
ci-21,.ci/run with an empty home folder on a clean clone of ad1fc4b beside a release run: pass in 2725 s,3,,,,,,,,,ingress_fix_1.rst
full-15,release run: make signoff SIGNOFF_FLAGS=--release on a clean checkout of ad1fc4b: base sign-off 29 of 30 (record FAIL: excepted endpoints 29930 against the recorded 29926); own checks pass but the gate probe (two channelizer proofs out of budget); stopped at the start of the ECO sign-off,3,39821,5868,475946,0.419,0.000,0.134,,0,ingress_fix_1.rst
rec31-base,sign-off --only size placement routing slack constrained exceptions --record on the base of a build identical by hash to full-15's: record renewed,3,39821,,475946,0.419,0.000,0.134,,,ingress_fix_1.rst
rec31-eco,the same for the ECO revision on that build: record renewed,3,39631,,475946,0.419,0.000,0.133,,,ingress_fix_1.rst
sig31-base,sign-off --release of the base on that build: SIGNOFF PASS for sabha_bf (30 checks),3,39821,5868,475946,0.419,0.000,0.134,,0,ingress_fix_1.rst
sig31-eco,sign-off --release of the ECO revision on that build (synthesis netlist and routed DEF and final netlist identical by hash to full-15's ECO build): SIGNOFF PASS for sabha_bf-eco (31 checks),3,39631,,475946,0.419,0.000,0.133,,0,ingress_fix_1.rst
ecochecks31m,make -k eco-equiv eco-trace eco-scan eco-scan-gate-inverted eco-clock eco-bench-100 eco-reg-latency-100 eco-reset-xcheck eco-gds-layers spare-route on that build: all pass,3,,,,,,,,,ingress_fix_1.rst
ecochecks31b,make eco-cells eco-capture on sig31-eco's report: 126 spares (10 buffers) and 108 dead gates and 3 tie moves as predicted; capture report pass,3,,,,,,,,,ingress_fix_1.rst
handoff-10,make handoff handoff-check on that build: views of both revisions; every check passes,3,,,,,,,,,ingress_fix_1.rst
probe-6,make gate-enable-probe on the build of sig31-base: GATE PROBE FAIL (83 caught and 3 proved and 2 undecided of 88; two channelizer two-way proofs inconclusive at their 1500 s budget; 2477 s),3,,,,,,,,,ingress_fix_1.rst
probe-7,the two undecided proofs of probe-6 alone (tests/gate_enable_mutants.py prove --only 8 and --only 4 with --proof-seconds 1950): both EQUIV PASS channelizer in about 1450 s,3,,,,,,,,,ingress_fix_1.rst
