# ============================================================================
# Makefile : synthesis, layout, proofs and sign-off of sabha_bf
# ============================================================================

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

TOP         := sabha_bf
LANES       ?= 3
RESET_PORTS := rst_core_n rst_reg_n
BUILD       := build/$(TOP)

# ============================================================================
# Sources
# ============================================================================

RTL_FILES       := $(sort $(wildcard rtl/*.sv))
SDC_FUNC        := constraints/func.sdc
SDC_FUNC100     := constraints/func100.sdc
SDC_SHIFT       := constraints/shift.sdc
SDC_CAPTURE     := constraints/capture.sdc
SDC_FLOW        := constraints/flow.sdc
SDC_COMMON      := constraints/sabha_bf.sdc
SDC_SYNTH       := $(SDC_FUNC100)
SIGNOFF_CONFIG  := signoff/$(TOP).toml
SIGNOFF_HELPERS := /opt/signoff

# ============================================================================
# Kit views
# ============================================================================

# Install locations of the kit and the flow's platform files
PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

KIT_LIBS      := $(PDK_ROOT)/sky130A/libs.ref
CELL_LIB_SLOW := $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
CELL_LIB_FAST := $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TECH_LEF      := $(KIT_LIBS)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF      := $(KIT_LIBS)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
SRAM_NAME     := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIB      := $(KIT_LIBS)/sky130_sram_macros/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
SRAM_LEF      := $(KIT_LIBS)/sky130_sram_macros/lef/$(SRAM_NAME).lef

# Run-time copies of the SRAM views for layout and sign-off
VIEWS_DIR     := $(BUILD)/views
SRAM_LIB_FLOW := $(VIEWS_DIR)/$(SRAM_NAME).lib
SRAM_LEF_FLOW := $(VIEWS_DIR)/$(SRAM_NAME).lef

# ============================================================================
# Build products
# ============================================================================

SYNTH_DIR      := $(BUILD)/synth
NETLIST        := $(SYNTH_DIR)/$(TOP).v
PLACED_DB      := $(BUILD)/3_place.odb
PLACED_DEF     := $(BUILD)/3_place.def
PLACED_NETLIST := $(BUILD)/3_place.v
FINAL_DEF      := $(BUILD)/6_final.def
FINAL_GDS      := $(BUILD)/6_final.gds
EQUIV_NETLIST  ?= $(PLACED_NETLIST)
EQUIV_WORK     ?= $(BUILD)/equiv/place
SIGNOFF_OUT    := build/signoff

# Release 2.1's RTL, taken from its commit, for the checks that compare with
# its register port
RELEASE_2_1     := f9849f4
RELEASE_2_1_DIR := build/release_2_1
RELEASE_2_1_RTL := $(RELEASE_2_1_DIR)/rtl/register_port.sv

# The included rules come first, so the default goal is named.
.DEFAULT_GOAL := all

include tools/tools.mk
-include flow/flow.mk
-include flow/eco.mk
-include flow/handoff.mk
-include tests/power_modes.mk

.PHONY: all synth views place equiv equiv-synth early test test-signoff \
        test-model test-lanes test-floorplan signoff versions force

all: synth

# ============================================================================
# Content stamps
# ============================================================================

# A stage is redone when the content of its inputs changes, not their dates.
# The stamp holds their sha256 and is rewritten only when that differs.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Cells that synthesis may not use beyond its own list, one a line
SYNTH_EXTRA_DONT_USE ?=

SYNTH_INPUTS := $(RTL_FILES) $(SDC_SYNTH) $(SDC_COMMON) tools/synth.tcl tools/tools.mk \
                $(CELL_LIB_SLOW) $(SRAM_LIB) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(SYNTH_EXTRA_DONT_USE)

$(SYNTH_DIR)/inputs.sha256: force
	$(call content_stamp,$(SYNTH_INPUTS),LANES=$(LANES))

# ============================================================================
# Synthesis
# ============================================================================

synth: $(NETLIST)

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(SYNTH_COMMAND) || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log

# ============================================================================
# SRAM views
# ============================================================================

views: $(SRAM_LIB_FLOW) $(SRAM_LEF_FLOW)

# Layout repair stops at the 0.04 ns slew limit of the address and mask
# pins, which no cell meets. The copy drops it, and the SDC sets the limit.
$(SRAM_LIB_FLOW): $(SRAM_LIB)
	@mkdir -p $(@D)
	sed -E '/^\s*max_transition\s*:\s*0\.04\s*;/d' $< > $@
	test "$$(grep -cE '^\s*max_transition\s*:\s*0\.04\s*;' $<)" -eq 3
	! grep -qE 'max_transition\s*:\s*0\.04' $@

# The kit's abstract has no antenna figures, so each input pin gets a gate
# area that lets the router's antenna check protect it.
$(SRAM_LEF_FLOW): $(SRAM_LEF)
	@mkdir -p $(@D)
	awk '{ print } /^[ \t]*DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@
	test "$$(grep -c 'ANTENNAGATEAREA' $@)" -eq "$$(grep -c 'DIRECTION INPUT' $<)"

# ============================================================================
# Layout
# ============================================================================

# The flow's own rules build the placed database and DEF from the netlist
# and the run-time SRAM views.
place: $(PLACED_DEF) $(PLACED_DB)

$(PLACED_DB) $(PLACED_DEF): $(NETLIST) $(SRAM_LIB_FLOW) $(SRAM_LEF_FLOW)

$(PLACED_NETLIST): $(PLACED_DB)
	$(PLACED_NETLIST_COMMAND)
	test -s $@

# ============================================================================
# Equivalence
# ============================================================================

equiv: $(EQUIV_WORK)/passed

equiv-synth:
	$(MAKE) equiv EQUIV_NETLIST=$(NETLIST) EQUIV_WORK=$(BUILD)/equiv/synth

$(EQUIV_WORK)/inputs.sha256: force $(EQUIV_NETLIST)
	$(call content_stamp,$(EQUIV_NETLIST) $(RTL_FILES) tools/equiv.yaml.in tools/tools.mk,LANES=$(LANES))

$(EQUIV_WORK)/passed: $(EQUIV_WORK)/inputs.sha256 $(EQUIV_NETLIST) $(NETLIST)
	rm -rf $(EQUIV_WORK)/in $@
	mkdir -p $(EQUIV_WORK)/in
	$(EQUIV_REFERENCE_COMMAND)
	$(EQUIV_CANDIDATE_COMMAND)
	! grep -qE '^\s*output\b.*\bscan_out\b' $(EQUIV_WORK)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_WORK)/in/stages
	$(EQUIV_JOB_COMMAND)
	$(EQUIV_COMMAND) || { tail -n 30 $(EQUIV_WORK)/equiv.log; exit 1; }
	tail -n 5 $(EQUIV_WORK)/equiv.log
	touch $@

# ============================================================================
# Sign-off
# ============================================================================

early: $(PLACED_DEF) views
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# Both revisions are signed off, one whole run at a time, and the own checks
# run even when sign-off fails, so that one run shows every miss. Extra
# flags such as --record or --release go in SIGNOFF_FLAGS.
SIGNOFF_FLAGS ?=

signoff: views $(FINAL_DEF) $(FINAL_GDS)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full || status=$$?; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) eco-signoff || status=1; \
	exit $$status

# ============================================================================
# Own checks
# ============================================================================

$(RELEASE_2_1_RTL):
	rm -rf $(RELEASE_2_1_DIR)
	mkdir -p $(RELEASE_2_1_DIR)
	git archive $(RELEASE_2_1) rtl | tar -x -C $(RELEASE_2_1_DIR)
	test -s $@

SCAN_NETLIST   ?= $(FINAL_NETLIST)

# The final stage only adds fillers, so the repair stage's extracted wires
# belong to the final database.
CLOCK_DB       ?= $(BUILD)/6_final.odb
CLOCK_SPEF     ?= $(BUILD)/5_repair_slow.spef
PROVISION_DB   ?= $(BUILD)/6_final.odb
PROVISION_SPEF ?= $(BUILD)/5_repair_slow.spef
SPARE_DB       ?= $(BUILD)/6_final.odb

.PHONY: scan-shift scan-gate-inverted reset-xcheck port-trace trace-compare trace-compare-bad clock-report clock-arrival cell-kinds capture-report path-classes lane-wires eco-provision eco-provision-placed spare-report power-report bank-activity toggle-coverage sequencer-proof sequencer-proof-bad recombiner-proof recombiner-proof-bad ingress-proof ingress-proof-bad gate-enable-probe checks

scan-shift: $(SCAN_NETLIST)
	tests/scan_shift.sh $(SCAN_NETLIST)

# Lane 1's gate with its test enable inverted must break the shift
scan-gate-inverted: $(SCAN_NETLIST)
	tests/scan_gate_inverted.sh $(SCAN_NETLIST)

reset-xcheck:
	tests/reset_xcheck.sh

# Stuck and inverted terms of every clock gate enable under the bench, with
# the RTL's assertions on, from zeros, three random starts and all ones
gate-enable-probe:
	tests/gate_enable_probe.sh

port-trace:
	tests/port_trace.sh check

# Release 2.1's RTL against its own record, and both fixed revisions against
# it field by field, then the same comparison on a copy with one beam word
# changed, which must fail
trace-compare: $(RELEASE_2_1_RTL) $(ECO_RTL_FILES)
	tests/trace_compare.sh $(RELEASE_2_1_DIR)/rtl rtl $(ECO_RTL_DIR)

trace-compare-bad:
	tests/trace_compare.sh bad

# The focus sequencer against release 1.3's at its ports, from reset, and the
# same proof on two broken copies, which must fail
sequencer-proof:
	tests/sequencer_proof.sh

sequencer-proof-bad:
	tests/sequencer_proof.sh bad

# The recombiner's hold register never meets a new sum, from reset, and the
# same proof on two broken copies, which must fail
recombiner-proof:
	tests/recombiner_hold_proof.sh

recombiner-proof-bad:
	tests/recombiner_hold_proof.sh bad

# The stave ingress never pushes into a full FIFO, from reset, for every input
# order, then the same proof on two broken copies, which must fail
ingress-proof:
	tests/ingress_room_proof.sh

ingress-proof-bad:
	tests/ingress_room_proof.sh bad

clock-report: $(CLOCK_DB) views
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CELL_LIB_SLOW=$(CELL_LIB_SLOW) \
	  SRAM_LIB=$(SRAM_LIB_FLOW) SRAM_LEF=$(SRAM_LEF_FLOW) $(CLOCK_REPORT_COMMAND) tests/clock_report.tcl

# The cells of a layout by kind, on the final database unless another is named
CELL_KINDS_DB ?= $(BUILD)/6_final.odb
cell-kinds:
	CELL_KINDS_DB=$(CELL_KINDS_DB) $(CLOCK_REPORT_COMMAND) tests/cell_kinds.tcl

clock-arrival: $(CLOCK_DB) views
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CELL_LIB_SLOW=$(CELL_LIB_SLOW) \
	  SRAM_LIB=$(SRAM_LIB_FLOW) $(CLOCK_REPORT_COMMAND) tests/clock_arrival.tcl

eco-provision: $(PROVISION_DB) views
	PROVISION_DB=$(PROVISION_DB) PROVISION_SPEF=$(PROVISION_SPEF) CELL_LIB_SLOW=$(CELL_LIB_SLOW) \
	  SRAM_LIB=$(SRAM_LIB_FLOW) $(ECO_PROVISION_COMMAND) tests/eco_provision.tcl

# The same figures on the placed database with estimated wires and ideal
# clocks, where the layout is judged first
eco-provision-placed: $(PLACED_DB) views
	$(MAKE) --no-print-directory eco-provision PROVISION_DB=$(PLACED_DB) PROVISION_SPEF=

# Worst scan enable and crossing paths of the capture mode at each corner,
# on sign-off's parasitics of the whole run
CAPTURE_DB   ?= $(BUILD)/6_final.odb
CAPTURE_RUN  ?= $(SIGNOFF_OUT)/full
CAPTURE_LOGS ?= build/checks/capture_base
CAPTURE_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

capture-report: $(CAPTURE_DB) views
	@mkdir -p $(CAPTURE_LOGS)
	for corner in $(CAPTURE_CORNERS); do \
	  CAPTURE_DB=$(CAPTURE_DB) CAPTURE_SPEF=$(CAPTURE_RUN)/parasitics/$$corner.spef \
	    CAPTURE_CELL_LIB=$(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib \
	    SRAM_LIB=$(SRAM_LIB_FLOW) $(SCAN_ENABLE_REPORT_COMMAND) tests/scan_enable_report.tcl \
	    > $(CAPTURE_LOGS)/$$corner.log 2>&1 || { tail -n 20 $(CAPTURE_LOGS)/$$corner.log; exit 1; }; \
	  grep -q '^SCAN ENABLE REPORT DONE' $(CAPTURE_LOGS)/$$corner.log; \
	  echo "$$corner"; grep '^scan_enable_report:' $(CAPTURE_LOGS)/$$corner.log; \
	done

# Setup and hold slack by path class at each corner, on sign-off's parasitics
# of a whole run, in any mode
PATH_CLASSES_RUN     ?= $(SIGNOFF_OUT)/full
PATH_CLASSES_MODE    ?= func100
PATH_CLASSES_LOGS    ?= build/checks/path_classes
PATH_CLASSES_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

path-classes:
	@mkdir -p $(PATH_CLASSES_LOGS)
	for corner in $(PATH_CLASSES_CORNERS); do \
	  log=$(PATH_CLASSES_LOGS)/$(PATH_CLASSES_MODE)_$$corner; \
	  PATH_CLASSES_RUN=$(PATH_CLASSES_RUN) PATH_CLASSES_CORNER=$$corner \
	    PATH_CLASSES_SDC=constraints/$(PATH_CLASSES_MODE).sdc PATH_CLASSES_PATHS=$$log.paths \
	    CELL_LIB=$(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib SRAM_LIB=$(SRAM_LIB) \
	    $(OPENROAD) -no_init -no_splash -exit tests/path_classes.tcl \
	    > $$log.log 2>&1 || { tail -n 20 $$log.log; exit 1; }; \
	  grep -q '^PATH CLASSES DONE' $$log.log || { echo "$$log.log has no done line"; exit 1; }; \
	  echo "$(PATH_CLASSES_MODE) $$corner"; grep '^path_classes:' $$log.log; \
	done

# Broadcast word, reload decision and lane controls to every lane at ss, on
# sign-off's parasitics of a whole run
LANE_WIRES_RUN  ?= $(SIGNOFF_OUT)/full
LANE_WIRES_MODE ?= func100
LANE_WIRES_LOGS ?= build/checks/lane_wires

lane-wires:
	@mkdir -p $(LANE_WIRES_LOGS)
	log=$(LANE_WIRES_LOGS)/$(LANE_WIRES_MODE)_ss_100C_1v60.log; \
	LANE_WIRES_RUN=$(LANE_WIRES_RUN) LANE_WIRES_CORNER=ss_100C_1v60 \
	  LANE_WIRES_SDC=constraints/$(LANE_WIRES_MODE).sdc CELL_LIB=$(CELL_LIB_SLOW) SRAM_LIB=$(SRAM_LIB) \
	  $(OPENROAD) -no_init -no_splash -exit tests/lane_wires.tcl \
	  > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	grep -q '^LANE WIRES DONE' $$log || { echo "$$log has no done line"; exit 1; }; \
	grep '^lane_wires:' $$log

# Spares, revision ties and scan chain lengths of the routed base
spare-report: $(SPARE_DB)
	SPARE_DB=$(SPARE_DB) $(SPARE_REPORT_COMMAND) tests/spare_report.tcl

# Power by unit and cell kind, and the flops behind each clock gate, from the
# whole sign-off run's power check
POWER_RUN := $(SIGNOFF_OUT)/full

power-report:
	tests/power_breakdown.py $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/layout/final.v \
	  signoff/$(TOP).limits.toml
	tests/clock_gating.py $(POWER_RUN)/layout/final.v $(POWER_RUN)/activity/activity.tcl

# Share of the workload's core cycles in which each large register bank loads
bank-activity:
	tests/bank_activity.sh

# Toggle coverage of the RTL by module over every bench run
toggle-coverage:
	tests/toggle_coverage.sh

# Mutants of sign-off's draws that are proved to change no output, each
# from a core reset against the RTL
MUTANT_PROOFS ?= tests/cases/mutant_proofs.txt

.PHONY: mutant-proofs
mutant-proofs:
	TOOL_THREADS=$(TOOL_THREADS) tests/mutant_proofs.sh $(MUTANT_PROOFS)

# ============================================================================
# Proofs of mutant survivors
# ============================================================================

# Each survivor of sign-off's draws at seeds 2 and 3 is proved on a mutated
# copy of the RTL, at the lowest level whose inputs are driven as in the
# block. The copies and proofs go to build/mutants and build/proofs.
SURVIVOR_EQUIV  := s3_13 s2_111
SURVIVOR_FORMAL := s2_15 s3_14 s2_90 s2_107

survivor_module_s3_13  := channelizer_twiddle
survivor_files_s3_13   := rtl/channelizer_twiddle.sv
survivor_module_s2_111 := recombiner
survivor_files_s2_111  := rtl/recombiner.sv rtl/clock_gate.sv

survivor_check_s2_15   := sram_gate_check
survivor_renamed_s2_15 := clock_gate sram_512x32
survivor_check_s3_14   := sram_gate_check
survivor_renamed_s3_14 := clock_gate sram_512x32
survivor_check_s2_20   := lane_gate_check
survivor_renamed_s2_20 := rotation_array rotation_lane
survivor_check_s2_90   := lane_gate_check
survivor_renamed_s2_90 := rotation_array rotation_lane
survivor_check_s2_107  := lane_gate_check
survivor_renamed_s2_107 := rotation_array rotation_lane

.PHONY: survivor-proofs
.PRECIOUS: build/mutants/%/copied build/formal/%/mutant.sv build/formal/original/%.sv

survivor-proofs: $(SURVIVOR_EQUIV:%=build/proofs/%/passed) $(SURVIVOR_FORMAL:%=build/formal/run_%/PASS)

build/mutants/%/copied: tests/cases/survivors/%.txt tests/mutant_copy.py $(RTL_FILES)
	python3 tests/mutant_copy.py $< build/mutants/$*/rtl
	touch $@

build/proofs/%/passed: build/mutants/%/copied tools/equiv_survivor.sh
	TOOL_THREADS=$(TOOL_THREADS) tools/equiv_survivor.sh $(survivor_options_$*) $(survivor_module_$*) build/proofs/$* \
	  build/mutants/$*/rtl $(survivor_files_$*)

# A mutated module is read beside the original under a name of its own, and
# the concurrent assertions of the RTL, which the formal reader does not
# take, are left out of both.
RTL_ASSERTIONS := /^\s*property /,/\$$error(/d

build/formal/original/%.sv: rtl/%.sv
	mkdir -p $(@D)
	sed -e '$(RTL_ASSERTIONS)' $< > $@

build/formal/%/mutant.sv: build/mutants/%/copied
	mkdir -p $(@D)
	sed -e '$(RTL_ASSERTIONS)' $(foreach module,$(survivor_renamed_$*),-e 's/\b$(module)\b/$(module)_mutant/g') \
	  $(survivor_renamed_$*:%=build/mutants/$*/rtl/%.sv) > $@

FORMAL_ORIGINALS := $(patsubst rtl/%,build/formal/original/%,$(RTL_FILES))

build/formal/run_%/PASS: $(FORMAL_ORIGINALS) build/formal/%/mutant.sv $(wildcard tests/formal/*)
	rm -rf build/formal/run_$*
	cd tests/formal && sby -f -d $(abspath build/formal/run_$*) $(survivor_check_$*).sby $*

# ============================================================================
# Timed check of the register port
# ============================================================================

# The register port is proved over every phase of the two clocks, free resets
# and crossing wires of up to one core period, at both grades. Release 2.1's
# port must fail. So must the port with the survivor of seed 3, 16 (the
# acknowledge synchronizer's first stage without reset), which takes a stale
# acknowledge after a port reset shorter than the core's acknowledge takes to
# fall.
.PHONY: port-timed-check port-timed-check-bad port-timed-check-mutant

PORT_FIXED   := build/formal/port_fixed
PORT_RELEASE := build/formal/port_release
PORT_MUTANT  := build/formal/port_mutant
PORT_TIMED_FILES := tests/port_timed_check.sh tests/formal/port_timed_check.sby tests/formal/port_timed_check.v \
                    tests/formal/crossing_delay.v build/formal/original/reset_sync.sv

$(PORT_FIXED)/register_port.sv $(PORT_FIXED)/sync_2ff.sv &: rtl/register_port.sv rtl/sync_2ff.sv
	mkdir -p $(PORT_FIXED)
	sed -e '$(RTL_ASSERTIONS)' rtl/register_port.sv > $(PORT_FIXED)/register_port.sv
	sed -e '$(RTL_ASSERTIONS)' rtl/sync_2ff.sv > $(PORT_FIXED)/sync_2ff.sv

$(PORT_RELEASE)/register_port.sv $(PORT_RELEASE)/sync_2ff.sv &: $(RELEASE_2_1_RTL)
	mkdir -p $(PORT_RELEASE)
	sed -e '$(RTL_ASSERTIONS)' $(RELEASE_2_1_DIR)/rtl/register_port.sv > $(PORT_RELEASE)/register_port.sv
	sed -e '$(RTL_ASSERTIONS)' $(RELEASE_2_1_DIR)/rtl/sync_2ff.sv > $(PORT_RELEASE)/sync_2ff.sv

$(PORT_MUTANT)/register_port.sv $(PORT_MUTANT)/sync_2ff.sv &: tests/cases/port_mutant_s3_16.txt tests/mutant_copy.py \
                                                             rtl/register_port.sv rtl/sync_2ff.sv
	rm -rf $(PORT_MUTANT)
	python3 tests/mutant_copy.py $< $(PORT_MUTANT)/rtl
	sed -e '$(RTL_ASSERTIONS)' $(PORT_MUTANT)/rtl/register_port.sv > $(PORT_MUTANT)/register_port.sv
	sed -e '$(RTL_ASSERTIONS)' $(PORT_MUTANT)/rtl/sync_2ff.sv > $(PORT_MUTANT)/sync_2ff.sv

port-timed-check: $(PORT_TIMED_FILES) $(PORT_FIXED)/register_port.sv $(PORT_FIXED)/sync_2ff.sv
	tests/port_timed_check.sh fixed

port-timed-check-bad: $(PORT_TIMED_FILES) $(PORT_RELEASE)/register_port.sv $(PORT_RELEASE)/sync_2ff.sv
	tests/port_timed_check.sh release

port-timed-check-mutant: $(PORT_TIMED_FILES) $(PORT_MUTANT)/register_port.sv $(PORT_MUTANT)/sync_2ff.sv
	tests/port_timed_check.sh mutant

# Every own check of the base, run by make signoff after sign-off itself
checks: scan-shift scan-gate-inverted reset-xcheck port-trace clock-report capture-report eco-provision \
        spare-report test-floorplan power-report bench-100 reg-latency-100 path-classes lane-wires \
        eco-provision-placed toggle-coverage sequencer-proof recombiner-proof recombiner-proof-bad \
        ingress-proof ingress-proof-bad \
        mutant-proofs survivor-proofs gate-enable-probe port-timed-check port-timed-check-bad port-timed-check-mutant

# ============================================================================
# Checks of the 100 MHz grade
# ============================================================================

.PHONY: bench-100 reg-latency-100

# Every bench run with clk_core at 10 ns
bench-100:
	tests/bench_100.sh

# Register handshake latency at 10 ns, at several phases of clk_reg
reg-latency-100:
	tests/reg_latency.sh

# ============================================================================
# Continuous integration
# ============================================================================

test: test-signoff test-model test-lanes place equiv early test-floorplan

test-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci

test-model:
	python3 model/test_model.py

test-lanes:
	tests/run_lanes.sh

test-floorplan: place
	openroad -python -no_init -no_splash tests/check_floorplan.py $(PLACED_DEF) $(SRAM_LEF_FLOW)

versions:
	$(TOOL_VERSIONS)
