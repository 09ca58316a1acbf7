# ============================================================================
# eco.mk : functional ECO on the base's routed database
# ============================================================================

ECO_BUILD    := build/$(TOP)_eco
ECO_BASE     ?= build/$(TOP)
ECO_PATCHES  ?= eco/focus_sequencer.patch eco/revision_eco.patch
ECO_REVISION ?= eco

# The base's sources are named here, not through RTL_FILES, which the
# sub-makes below set to the patched copy.
ECO_BASE_RTL  := $(sort $(wildcard rtl/*.sv))
ECO_RTL_DIR   := $(ECO_BUILD)/rtl
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(ECO_BASE_RTL))
ECO_DESIGN    := $(ECO_BUILD)/design.json
ECO_NETLIST   := $(ECO_BUILD)/synth/$(TOP).v

.PHONY: eco eco-rtl eco-synth eco-synth-spares spare-route eco-equiv eco-signoff eco-checks eco-cells eco-trace eco-scan eco-clock eco-capture \
        eco-scan-gate-inverted eco-bench-100 eco-reg-latency-100 eco-reset-xcheck

eco: $(ECO_BUILD)/7_eco.def $(ECO_BUILD)/7_eco.gds

# ============================================================================
# Patched sources
# ============================================================================

eco-rtl: $(ECO_RTL_FILES) $(ECO_DESIGN)

$(ECO_BUILD)/rtl.sha256: force
	$(call content_stamp,$(ECO_BASE_RTL) $(ECO_PATCHES),)

# The copy is patched in a scratch folder and moved in whole, so that a patch
# that fails to apply leaves no half-patched sources behind.
$(ECO_RTL_FILES) &: $(ECO_BUILD)/rtl.sha256
	rm -rf $(ECO_BUILD)/patching
	mkdir -p $(ECO_BUILD)/patching
	cp -r rtl $(ECO_BUILD)/patching/rtl
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_BUILD)/patching -p1 --forward --no-backup-if-mismatch -r - < $$patch; \
	done
	! find $(ECO_BUILD)/patching -name '*.orig' -o -name '*.rej' | grep -q .
	rm -rf $(ECO_RTL_DIR)
	mv $(ECO_BUILD)/patching/rtl $(ECO_RTL_DIR)
	rmdir $(ECO_BUILD)/patching

$(ECO_DESIGN): design.json eco/design.py $(ECO_BUILD)/rtl.sha256
	python3 eco/design.py --design design.json --rtl $(ECO_RTL_DIR) --revision $(ECO_REVISION) --output $@

# ============================================================================
# Synthesis of the patched sources
# ============================================================================

# The base's own rule, with the same script and settings, in the ECO folder
eco-synth: $(ECO_RTL_FILES)
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) RTL_FILES='$(ECO_RTL_FILES)'

# The patched sources again, with the combinational cells cut to the kinds of
# the base's ECO spare group, so that the new gates map onto spares.
ECO_SPARE_BUILD   := $(ECO_BUILD)/spare_kinds
ECO_SPARE_NETLIST := $(ECO_SPARE_BUILD)/synth/$(TOP).v
ECO_SPARE_BARRED  := $(ECO_BUILD)/spare_barred.txt

$(ECO_SPARE_BARRED): flow/spare_library.py flow/spare_plan.tcl $(CELL_LIB_SLOW)
	@mkdir -p $(@D)
	python3 flow/spare_library.py --liberty $(CELL_LIB_SLOW) --plan flow/spare_plan.tcl --group eco --output $@

eco-synth-spares: $(ECO_RTL_FILES) $(ECO_SPARE_BARRED)
	$(MAKE) --no-print-directory synth BUILD=$(ECO_SPARE_BUILD) RTL_FILES='$(ECO_RTL_FILES)' \
	  SYNTH_EXTRA_DONT_USE=$(ECO_SPARE_BARRED)

# ============================================================================
# Patch
# ============================================================================

# The base's products that the ECO reads. The routed database is the one
# that the base's own rules rebuild.
ECO_BASE_DB      := $(ECO_BASE)/6_final.odb
ECO_BASE_NETLIST := $(ECO_BASE)/6_final.v
ECO_BASE_DEF     := $(ECO_BASE)/6_final.def
ECO_BASE_SYNTH   := $(ECO_BASE)/synth/$(TOP).v
ECO_BASE_SPEF    ?= $(ECO_BASE)/5_repair
ECO_BASE_SPEFS   := $(ECO_BASE_SPEF)_slow.spef $(ECO_BASE_SPEF)_fast.spef
ECO_SRAM_LIB     := $(ECO_BASE)/views/$(SRAM_NAME).lib
ECO_SRAM_LEF     := $(ECO_BASE)/views/$(SRAM_NAME).lef

# Registers that the patch adds, each as REGISTER=SPARE with the spare flop
# that takes it. The ECO revision adds none.
ECO_SPARE_FLOPS  ?=
ECO_FLOP_OPTIONS  = $(foreach pair,$(ECO_SPARE_FLOPS),--spare-flop $(pair))

# The flop of a new register's chain that the spare follows, where the stage is not
# to choose
ECO_SCAN_AFTER   ?=

ECO_PATCH        := $(ECO_BUILD)/eco_patch.tcl
ECO_DEAD_CELLS   := $(ECO_BUILD)/eco_dead_cells.txt
ECO_LOGS         := $(ECO_BUILD)/logs
ECO_PATCH_INPUTS := $(ECO_SPARE_NETLIST) $(ECO_BASE_SYNTH) $(ECO_BASE_NETLIST) $(ECO_BASE_DEF) flow/eco_patch.py \
                    $(CELL_LIB_SLOW) $(ECO_SRAM_LIB)

$(ECO_BUILD)/eco_patch.sha256: force eco-synth-spares $(ECO_BASE_SYNTH) $(ECO_BASE_NETLIST) $(ECO_BASE_DEF) $(ECO_SRAM_LIB)
	$(call content_stamp,$(ECO_PATCH_INPUTS),$(ECO_SPARE_FLOPS))

# The patch comes with the cells that it leaves dead, which the ECO cell
# check holds against the cells that the stage removed.
$(ECO_PATCH) $(ECO_DEAD_CELLS) &: $(ECO_BUILD)/eco_patch.sha256
	@mkdir -p $(ECO_LOGS)
	python3 flow/eco_patch.py --liberty $(CELL_LIB_SLOW) --liberty $(ECO_SRAM_LIB) \
	  --base $(ECO_BASE_SYNTH) --patched $(ECO_SPARE_NETLIST) --layout $(ECO_BASE_NETLIST) \
	  --placement $(ECO_BASE_DEF) --output $(ECO_PATCH) --dead-cells $(ECO_DEAD_CELLS) --spares $(ECO_FLOP_OPTIONS) \
	  > $(ECO_LOGS)/eco_patch.log 2>&1 || { tail -n 20 $(ECO_LOGS)/eco_patch.log; exit 1; }
	grep -v '^eco_patch: changed ' $(ECO_LOGS)/eco_patch.log

# ============================================================================
# Route over the spares
# ============================================================================

# The patch's gates and new registers against the base's free spares, before
# the stage patches a revision. SPARE_ROUTE_FAULT=no_reset gives each new
# register a spare flop without a reset, on which the report must fail.
SPARE_ROUTE_FAULT ?=

spare-route: $(ECO_PATCH)
	SPARE_DB=$(ECO_BASE_DB) ECO_PATCH=$(ECO_PATCH) SPARE_ROUTE_FAULT=$(SPARE_ROUTE_FAULT) \
	  $(SPARE_REPORT_COMMAND) tests/spare_route.tcl

# ============================================================================
# ECO stage
# ============================================================================

ECO_DB           := $(ECO_BUILD)/7_eco.odb
ECO_DEF          := $(ECO_BUILD)/7_eco.def
ECO_FINAL        := $(ECO_BUILD)/7_eco.v
ECO_NAMED        := $(ECO_BUILD)/7_eco_named.v
ECO_GDS          := $(ECO_BUILD)/7_eco.gds
ECO_SCRIPTS      := flow/7_eco.tcl flow/eco.tcl flow/eco_flops.tcl flow/setup.tcl flow/padding.tcl flow/extract.tcl \
                    flow/report_timing.tcl flow/report_usage.tcl
ECO_STAGE_INPUTS := $(ECO_PATCH) $(ECO_BASE_DB) $(ECO_BASE_SPEFS) \
                    $(SDC_FLOW) $(SDC_COMMON) $(ECO_SRAM_LIB) $(CELL_LIB_SLOW) $(CELL_LIB_FAST) $(ECO_SCRIPTS)
ECO_SUMMARY      := '^eco: cells\|^eco: [0-9]\|^eco: flop\|^eco: scan\|^eco: antenna\|^eco: tie\|^eco: base layer\|^eco: timing\|^worst slack\|^tns\|^usage:'

ECO_ENV = RESULTS_DIR=$(ECO_BUILD) BASE_DB=$(ECO_BASE_DB) BASE_SPEF=$(ECO_BASE_SPEF) \
          ECO_PATCH=$(ECO_PATCH) SDC_FILE=$(SDC_FLOW) SRAM_LIB=$(ECO_SRAM_LIB) SRAM_LEF=$(ECO_SRAM_LEF) \
          ECO_SCAN_AFTER=$(ECO_SCAN_AFTER)

# The base's repair stage writes its extracted wires beside its database.
$(ECO_BASE_SPEFS): $(ECO_BASE_DB) ;

# The patch comes from the spare-kind netlist, and the check after the stage
# compares with the ordinary synthesis of the patched sources.
$(ECO_BUILD)/7_eco.sha256: force eco-synth $(ECO_PATCH) $(ECO_BASE_DB) $(ECO_BASE_SPEFS)
	$(call content_stamp,$(ECO_STAGE_INPUTS),PNR=$(PNR) ECO_SCAN_AFTER=$(ECO_SCAN_AFTER))

# A stop file left from an earlier run would end the detailed route at once.
# The routed netlist is then compared with the patched one over random
# patterns, which finds a wrong patch in seconds, ahead of the proof.
$(ECO_DB) $(ECO_DEF) $(ECO_FINAL) $(ECO_NAMED) &: $(ECO_BUILD)/7_eco.sha256
	@test -n '$(strip $(PNR))' || { echo 'eco.mk: PNR, the layout command, is not set'; exit 1; }
	@mkdir -p $(ECO_LOGS)
	rm -f $(ECO_BUILD)/7_eco.stop
	$(ECO_ENV) $(PNR) flow/7_eco.tcl > $(ECO_LOGS)/7_eco.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/7_eco.log; exit 1; }
	grep -h $(ECO_SUMMARY) $(ECO_LOGS)/7_eco.log
	python3 flow/eco_patch.py --liberty $(CELL_LIB_SLOW) --liberty $(ECO_SRAM_LIB) \
	  --patched $(ECO_NETLIST) --check $(ECO_FINAL) $(ECO_FLOP_OPTIONS) --named-copy $(ECO_NAMED)

# ============================================================================
# GDS
# ============================================================================

ECO_GDS_INPUTS := $(ECO_DEF) flow/gds.py $(KLAYOUT_TECH) $(TECH_LEF) $(LAYOUT_CELL_LEF) \
                  $(ECO_SRAM_LEF) $(CELL_GDS) $(SRAM_GDS)

$(ECO_BUILD)/7_eco_gds.sha256: force $(ECO_DEF)
	$(call content_stamp,$(ECO_GDS_INPUTS),)

$(ECO_GDS): $(ECO_BUILD)/7_eco_gds.sha256
	@test -f '$(KLAYOUT_TECH)' || { echo 'eco.mk: no KLayout technology at $(KLAYOUT_TECH)'; exit 1; }
	$(PYTHON_EXE) flow/gds.py --technology $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) --lef $(LAYOUT_CELL_LEF) --lef $(ECO_SRAM_LEF) \
	  --layout $(CELL_GDS) --layout $(SRAM_GDS) \
	  --def $(ECO_DEF) --output $@ > $(ECO_LOGS)/7_eco_gds.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/7_eco_gds.log; exit 1; }
	grep -h '^gds:' $(ECO_LOGS)/7_eco_gds.log

# The ECO's GDS against the base's, from which it is made in metal alone
.PHONY: eco-gds-layers
eco-gds-layers: GDS_LAYERS_REFERENCE = $(ECO_BASE)/6_final.gds
eco-gds-layers: GDS_LAYERS_CANDIDATE = $(ECO_GDS)
eco-gds-layers: GDS_LAYERS_LOG = $(ECO_LOGS)/gds_layers.log
eco-gds-layers: $(ECO_GDS)
	$(GDS_LAYERS_COMMAND)

# ============================================================================
# Equivalence
# ============================================================================

# The base's proof rule, on the ECO netlist against the patched sources. The
# ECO netlist is taken as built, so that the sub-make does not redo it, in
# the copy that names each spare flop after the register it took.
eco-equiv: $(ECO_NAMED) eco-synth
	$(MAKE) --no-print-directory equiv BUILD=$(ECO_BUILD) RTL_FILES='$(ECO_RTL_FILES)' \
	  EQUIV_NETLIST=$(ECO_NAMED) EQUIV_WORK=$(ECO_BUILD)/equiv/eco -o $(ECO_NAMED)

# ============================================================================
# Sign-off
# ============================================================================

ECO_SIGNOFF_CONFIG ?= signoff/$(TOP)_eco.toml
ECO_SIGNOFF_OUT    ?= $(SIGNOFF_OUT)/eco

# The own checks run even when sign-off fails, so that one run shows every
# miss. The sub-make is named through a variable of its own, because a line
# that names MAKE runs even under make -n, and this one starts sign-off.
ECO_CHECKS_MAKE = $(MAKE) -k --no-print-directory eco-checks ECO_BASE=$(ECO_BASE)

eco-signoff: $(ECO_DEF) $(ECO_GDS) $(ECO_DESIGN) eco-synth
	status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) -D base=$(ECO_BASE) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) || status=$$?; \
	$(ECO_CHECKS_MAKE) || status=1; \
	exit $$status

# ============================================================================
# Own checks of the ECO revision
# ============================================================================

eco-checks: eco-equiv eco-cells eco-trace eco-scan eco-scan-gate-inverted eco-clock eco-capture \
            eco-bench-100 eco-reg-latency-100 eco-reset-xcheck eco-gds-layers spare-route

eco-cells: $(ECO_DEF) $(ECO_PATCH) $(ECO_DEAD_CELLS)
	python3 tests/eco_cells.py --patch $(ECO_PATCH) --dead-cells $(ECO_DEAD_CELLS) --log $(ECO_LOGS)/7_eco.log \
	  --report $(ECO_SIGNOFF_OUT)/report.json

ECO_TRACE_COMMAND ?= tests/eco_trace.sh rtl $(ECO_RTL_DIR)

eco-trace: $(ECO_RTL_FILES)
	$(ECO_TRACE_COMMAND)

# The ECO reroutes nets beside the clock trunks, so the tree is measured
# against the specification's bounds on its database too.
eco-clock: $(ECO_DB)
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(ECO_DB) CLOCK_SPEF=$(ECO_BUILD)/7_eco_slow.spef

eco-capture: $(ECO_DB)
	$(MAKE) --no-print-directory capture-report CAPTURE_DB=$(ECO_DB) CAPTURE_RUN=$(ECO_SIGNOFF_OUT) \
	  CAPTURE_LOGS=build/checks/capture_eco

eco-scan: $(ECO_FINAL)
	tests/scan_shift.sh $(ECO_FINAL)

eco-scan-gate-inverted: $(ECO_FINAL)
	SCAN_GATE_DIR=$(ECO_BUILD)/checks/scan_gate_inverted tests/scan_gate_inverted.sh $(ECO_FINAL)

eco-bench-100: $(ECO_DESIGN)
	DESIGN_JSON=$(ECO_DESIGN) BENCH_100_DIR=$(ECO_BUILD)/checks/bench_100 tests/bench_100.sh

eco-reg-latency-100: $(ECO_DESIGN)
	DESIGN_JSON=$(ECO_DESIGN) REG_LATENCY_DIR=$(ECO_BUILD)/checks/reg_latency tests/reg_latency.sh

eco-reset-xcheck: $(ECO_RTL_FILES)
	RESET_XCHECK_DIR=$(ECO_BUILD)/checks/reset_xcheck tests/reset_xcheck.sh $(ECO_RTL_DIR)
