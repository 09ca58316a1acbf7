# ============================================================================
# handoff.mk : views of both revisions for chip integration
# ============================================================================

include tools/handoff.mk

.PHONY: handoff handoff-check

HANDOFF_DIR       ?= build/handoff
HANDOFF_REVISIONS ?= base eco

# ============================================================================
# Revisions
# ============================================================================

# Routed database, DEF, GDS and final netlist of each revision
HANDOFF_DB_base      ?= $(FINAL_DB)
HANDOFF_DEF_base     ?= $(FINAL_DEF)
HANDOFF_GDS_base     ?= $(FINAL_GDS)
HANDOFF_NETLIST_base ?= $(FINAL_NETLIST)

ECO_BUILD            ?= build/$(TOP)_eco
HANDOFF_DB_eco       ?= $(ECO_BUILD)/7_eco.odb
HANDOFF_DEF_eco      ?= $(ECO_BUILD)/7_eco.def
HANDOFF_GDS_eco      ?= $(ECO_BUILD)/7_eco.gds
HANDOFF_NETLIST_eco  ?= $(ECO_BUILD)/7_eco.v

# RTL of each revision and the rule that makes the ECO's patched copy
HANDOFF_RTL_base      ?= rtl
HANDOFF_RTL_RULE_base ?=
HANDOFF_RTL_eco       ?= $(ECO_BUILD)/rtl
HANDOFF_RTL_RULE_eco  ?= eco-rtl

# ============================================================================
# Corners and modes
# ============================================================================

# The slow corner comes first: the constraints name its library in every
# set_driving_cell, and that name is taken out of the written SDC.
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES   := func func100 shift capture

# Extraction rules of each corner
HANDOFF_RC_ss_100C_1v60 := max
HANDOFF_RC_tt_025C_1v80 := nom
HANDOFF_RC_ff_n40C_1v95 := min

handoff_cell_lib = $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib

HANDOFF_RC_CORNERS := $(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF_RC_$(corner)))
HANDOFF_LIBS       := $(foreach corner,$(HANDOFF_CORNERS),$(corner) $(call handoff_cell_lib,$(corner)))
HANDOFF_CELL_LIBS  := $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_cell_lib,$(corner)))

HANDOFF_LIBRARY_LEFS := $(TECH_LEF) $(LAYOUT_CELL_LEF) $(SRAM_LEF_FLOW)

# ============================================================================
# Timing model check
# ============================================================================

HANDOFF_LIBERTY_TESTS := tests/check_liberty_common.tcl tests/check_liberty_model.tcl \
                         tests/check_liberty_arcs.tcl

# $(1) model, $(2) corner, $(3) mode, $(4) revision
define check_liberty
@mkdir -p $(@D)
CHECK_LIBERTY=$(1) CHECK_SDC=$(HANDOFF_OUT_$(4))/work/model_$(3).sdc \
  CHECK_FIGURES=$(@:.passed=_model.txt) CHECK_RESET_PORTS='$(RESET_PORTS)' \
  $(HANDOFF_TIMER) tests/check_liberty_model.tcl > $(@:.passed=_model.log) 2>&1 \
  || { tail -n 30 $(@:.passed=_model.log); exit 1; }
CHECK_LIBERTY=$(1) CHECK_SDC=$(HANDOFF_OUT_$(4))/work/model_$(3).sdc \
  CHECK_FIGURES=$(@:.passed=_model.txt) CHECK_RESET_PORTS='$(RESET_PORTS)' \
  CHECK_DB=$(HANDOFF_DB_$(4)) CHECK_CELL_LIB=$(call handoff_cell_lib,$(2)) \
  CHECK_SRAM_LIB=$(SRAM_LIB_FLOW) CHECK_SPEF=$(HANDOFF_OUT_$(4))/$(TOP)_$(2).spef \
  $(HANDOFF_TIMER) tests/check_liberty_arcs.tcl > $(@:.passed=.log) 2>&1 \
  || { grep '^check_liberty_arcs:' $(@:.passed=.log) | tail -n 40; tail -n 1 $(@:.passed=.log); exit 1; }
grep '^check_liberty_arcs: .*\(points\|capacitance\|chip gets\|bound\|compared\)' $(@:.passed=.log)
tail -n 1 $(@:.passed=.log)
touch $@
endef

# ============================================================================
# Views of one revision
# ============================================================================

# $(1) is the revision. Each group of views has a content stamp of its own,
# and every session writes its log under work/.
define handoff_views

HANDOFF_OUT_$(1)   := $(HANDOFF_DIR)/$(1)
HANDOFF_SPEF_$(1)  := $$(foreach corner,$(HANDOFF_CORNERS),$$(HANDOFF_OUT_$(1))/$(TOP)_$$(corner).spef)
HANDOFF_LIB_$(1)   := $$(foreach corner,$(HANDOFF_CORNERS),$$(HANDOFF_OUT_$(1))/$(TOP)_$$(corner).lib)
HANDOFF_TEST_LIB_$(1) := $$(foreach corner,$(HANDOFF_CORNERS),$$(HANDOFF_OUT_$(1))/$(TOP)_capture_$$(corner).lib)
HANDOFF_GRADE_LIB_$(1) := $$(foreach corner,$(HANDOFF_CORNERS),$$(HANDOFF_OUT_$(1))/$(TOP)_func100_$$(corner).lib)
HANDOFF_SDC_$(1)   := $$(foreach mode,$(HANDOFF_MODES),$$(HANDOFF_OUT_$(1))/$(TOP)_$$(mode).sdc)
HANDOFF_VIEWS_$(1) := $$(HANDOFF_OUT_$(1))/$(TOP).gds $$(HANDOFF_OUT_$(1))/$(TOP).lef \
                      $$(HANDOFF_OUT_$(1))/$(TOP)_pins.csv $$(HANDOFF_OUT_$(1))/$(TOP).v \
                      $$(HANDOFF_SPEF_$(1)) $$(HANDOFF_LIB_$(1)) $$(HANDOFF_GRADE_LIB_$(1)) \
                      $$(HANDOFF_TEST_LIB_$(1)) $$(HANDOFF_SDC_$(1)) $$(HANDOFF_OUT_$(1))/rtl/files.sha256
HANDOFF_ENV_$(1)    = HANDOFF_DB=$$(HANDOFF_DB_$(1)) HANDOFF_OUT=$$(HANDOFF_OUT_$(1)) \
                      SRAM_LIB=$$(SRAM_LIB_FLOW)

handoff: $$(HANDOFF_VIEWS_$(1))

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
$$(HANDOFF_OUT_$(1))/work/spef.sha256: force $$(HANDOFF_DB_$(1))
	$$(call content_stamp,$$(HANDOFF_DB_$(1)) flow/handoff_spef.tcl tools/handoff.mk,$(HANDOFF_RC_CORNERS))

$$(HANDOFF_SPEF_$(1)) &: $$(HANDOFF_OUT_$(1))/work/spef.sha256
	$$(HANDOFF_ENV_$(1)) HANDOFF_RC_CORNERS='$(HANDOFF_RC_CORNERS)' \
	  $$(HANDOFF_PNR) flow/handoff_spef.tcl > $$(HANDOFF_OUT_$(1))/work/spef.log 2>&1 \
	  || { tail -n 20 $$(HANDOFF_OUT_$(1))/work/spef.log; exit 1; }
	grep -h '^handoff:' $$(HANDOFF_OUT_$(1))/work/spef.log

# ----------------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------------
# The timer reads each mode's constraints on the routed block and writes
# them out resolved, so that they stand without the project's files.
$$(HANDOFF_OUT_$(1))/work/sdc.sha256: force $$(HANDOFF_DB_$(1)) $$(SRAM_LIB_FLOW)
	$$(call content_stamp,$$(HANDOFF_DB_$(1)) $(SDC_FUNC) $(SDC_FUNC100) $(SDC_SHIFT) $(SDC_CAPTURE) \
	  $(SDC_COMMON) $(SIGNOFF_HELPERS)/sdc.tcl $$(SRAM_LIB_FLOW) $(HANDOFF_CELL_LIBS) \
	  flow/handoff_sdc.tcl tools/handoff.mk,$(HANDOFF_MODES))

$$(HANDOFF_OUT_$(1))/$(TOP)_%.sdc $$(HANDOFF_OUT_$(1))/work/%_slack.txt: \
    $$(HANDOFF_OUT_$(1))/work/sdc.sha256 $$(HANDOFF_SPEF_$(1))
	$$(HANDOFF_ENV_$(1)) HANDOFF_MODE=$$* HANDOFF_LIBS='$(HANDOFF_LIBS)' \
	  $$(HANDOFF_PNR) flow/handoff_sdc.tcl > $$(HANDOFF_OUT_$(1))/work/sdc_$$*.log 2>&1 \
	  || { tail -n 20 $$(HANDOFF_OUT_$(1))/work/sdc_$$*.log; exit 1; }
	grep -h '^handoff:' $$(HANDOFF_OUT_$(1))/work/sdc_$$*.log

# The timing models are written from a mode's constraints without the
# driving cells, which would otherwise count into every arc.
$$(HANDOFF_OUT_$(1))/work/model_%.sdc: $$(HANDOFF_OUT_$(1))/$(TOP)_%.sdc
	grep -v '^set_driving_cell ' $$< > $$@
	test "$$$$(grep -c '^set_driving_cell ' $$<)" -gt 0
	! grep -q 'set_driving_cell' $$@

# ----------------------------------------------------------------------------
# Timing models, one mode and corner a session
# ----------------------------------------------------------------------------
# The functional models are the ones for timing the chip at 80 MHz and at
# the 100 MHz grade, the capture model, with scan_en free and scan_mode at
# 1, the one for timing its test.
$$(HANDOFF_OUT_$(1))/work/liberty.sha256: force $$(HANDOFF_DB_$(1)) $$(SRAM_LIB_FLOW)
	$$(call content_stamp,$$(HANDOFF_DB_$(1)) $$(SRAM_LIB_FLOW) $(HANDOFF_CELL_LIBS) \
	  flow/handoff_liberty.tcl tools/handoff.mk,$(RESET_PORTS))

$$(HANDOFF_LIB_$(1)): $$(HANDOFF_OUT_$(1))/$(TOP)_%.lib: $$(HANDOFF_OUT_$(1))/work/liberty.sha256 \
    $$(HANDOFF_OUT_$(1))/work/model_func.sdc $$(HANDOFF_OUT_$(1))/$(TOP)_%.spef
	$$(HANDOFF_ENV_$(1)) HANDOFF_CORNER=$$* HANDOFF_MODE=func HANDOFF_RESET_PORTS='$(RESET_PORTS)' \
	  HANDOFF_CELL_LIB=$$(call handoff_cell_lib,$$*) \
	  $$(HANDOFF_PNR) flow/handoff_liberty.tcl > $$(HANDOFF_OUT_$(1))/work/liberty_$$*.log 2>&1 \
	  || { tail -n 20 $$(HANDOFF_OUT_$(1))/work/liberty_$$*.log; exit 1; }
	grep -h '^handoff:' $$(HANDOFF_OUT_$(1))/work/liberty_$$*.log

$$(HANDOFF_GRADE_LIB_$(1)): $$(HANDOFF_OUT_$(1))/$(TOP)_func100_%.lib: $$(HANDOFF_OUT_$(1))/work/liberty.sha256 \
    $$(HANDOFF_OUT_$(1))/work/model_func100.sdc $$(HANDOFF_OUT_$(1))/$(TOP)_%.spef
	$$(HANDOFF_ENV_$(1)) HANDOFF_CORNER=$$* HANDOFF_MODE=func100 HANDOFF_RESET_PORTS='$(RESET_PORTS)' \
	  HANDOFF_CELL_LIB=$$(call handoff_cell_lib,$$*) \
	  $$(HANDOFF_PNR) flow/handoff_liberty.tcl > $$(HANDOFF_OUT_$(1))/work/liberty_func100_$$*.log 2>&1 \
	  || { tail -n 20 $$(HANDOFF_OUT_$(1))/work/liberty_func100_$$*.log; exit 1; }
	grep -h '^handoff:' $$(HANDOFF_OUT_$(1))/work/liberty_func100_$$*.log

$$(HANDOFF_TEST_LIB_$(1)): $$(HANDOFF_OUT_$(1))/$(TOP)_capture_%.lib: $$(HANDOFF_OUT_$(1))/work/liberty.sha256 \
    $$(HANDOFF_OUT_$(1))/work/model_capture.sdc $$(HANDOFF_OUT_$(1))/$(TOP)_%.spef
	$$(HANDOFF_ENV_$(1)) HANDOFF_CORNER=$$* HANDOFF_MODE=capture HANDOFF_RESET_PORTS='$(RESET_PORTS)' \
	  HANDOFF_CELL_LIB=$$(call handoff_cell_lib,$$*) \
	  $$(HANDOFF_PNR) flow/handoff_liberty.tcl > $$(HANDOFF_OUT_$(1))/work/liberty_capture_$$*.log 2>&1 \
	  || { tail -n 20 $$(HANDOFF_OUT_$(1))/work/liberty_capture_$$*.log; exit 1; }
	grep -h '^handoff:' $$(HANDOFF_OUT_$(1))/work/liberty_capture_$$*.log

# ----------------------------------------------------------------------------
# Abstract and pin order
# ----------------------------------------------------------------------------
$$(HANDOFF_OUT_$(1))/work/abstract.sha256: force $$(HANDOFF_DB_$(1))
	$$(call content_stamp,$$(HANDOFF_DB_$(1)) flow/handoff_abstract.tcl tools/handoff.mk,)

$$(HANDOFF_OUT_$(1))/$(TOP).lef $$(HANDOFF_OUT_$(1))/$(TOP)_pins.csv &: \
    $$(HANDOFF_OUT_$(1))/work/abstract.sha256
	$$(HANDOFF_ENV_$(1)) $$(HANDOFF_PNR) flow/handoff_abstract.tcl \
	  > $$(HANDOFF_OUT_$(1))/work/abstract.log 2>&1 \
	  || { tail -n 20 $$(HANDOFF_OUT_$(1))/work/abstract.log; exit 1; }
	grep -h '^handoff:' $$(HANDOFF_OUT_$(1))/work/abstract.log

# ----------------------------------------------------------------------------
# Netlist and GDS
# ----------------------------------------------------------------------------
$$(HANDOFF_OUT_$(1))/$(TOP).v: $$(HANDOFF_NETLIST_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@
	grep -q '^module $(TOP) *(' $$@

# The revision's RTL, as its netlist is proved equal to, with the digests of
# its files
$$(HANDOFF_OUT_$(1))/rtl/files.sha256: force
	$$(if $$(HANDOFF_RTL_RULE_$(1)),$$(MAKE) --no-print-directory $$(HANDOFF_RTL_RULE_$(1)))
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp $$(HANDOFF_RTL_$(1))/*.sv $$(@D)/
	cd $$(@D) && sha256sum *.sv > files.sha256
	test "$$$$(ls $$(@D)/*.sv | wc -l)" -eq "$$$$(ls rtl/*.sv | wc -l)"

$$(HANDOFF_OUT_$(1))/work/gds.sha256: force $$(HANDOFF_GDS_$(1)) $$(HANDOFF_DEF_$(1))
	$$(call content_stamp,$$(HANDOFF_GDS_$(1)) $$(HANDOFF_DEF_$(1)) flow/handoff_gds.py,$(SRAM_NAME))

$$(HANDOFF_OUT_$(1))/$(TOP).gds: $$(HANDOFF_OUT_$(1))/work/gds.sha256
	$$(PYTHON_EXE) flow/handoff_gds.py --gds $$(HANDOFF_GDS_$(1)) --def $$(HANDOFF_DEF_$(1)) \
	  --sram $(SRAM_NAME) --output $$@ > $$(HANDOFF_OUT_$(1))/work/gds.log 2>&1 \
	  || { tail -n 20 $$(HANDOFF_OUT_$(1))/work/gds.log; exit 1; }
	grep -h '^handoff_gds:' $$(HANDOFF_OUT_$(1))/work/gds.log

# ----------------------------------------------------------------------------
# Checks against the routed database
# ----------------------------------------------------------------------------
HANDOFF_LIB_CHECKS_$(1)  := $$(foreach corner,$(HANDOFF_CORNERS),$$(HANDOFF_OUT_$(1))/checks/liberty_$$(corner).passed)
HANDOFF_TEST_CHECKS_$(1) := $$(foreach corner,$(HANDOFF_CORNERS),$$(HANDOFF_OUT_$(1))/checks/liberty_capture_$$(corner).passed)
HANDOFF_GRADE_CHECKS_$(1) := $$(foreach corner,$(HANDOFF_CORNERS),$$(HANDOFF_OUT_$(1))/checks/liberty_func100_$$(corner).passed)
HANDOFF_CHECKS_$(1) := $$(HANDOFF_OUT_$(1))/checks/lef_pins.passed \
    $$(HANDOFF_LIB_CHECKS_$(1)) $$(HANDOFF_GRADE_CHECKS_$(1)) $$(HANDOFF_TEST_CHECKS_$(1)) \
    $$(foreach mode,$(HANDOFF_MODES),$$(HANDOFF_OUT_$(1))/checks/timing_$$(mode).passed)

handoff-check: $$(HANDOFF_CHECKS_$(1))

$$(HANDOFF_OUT_$(1))/checks/lef_pins.passed: tests/check_lef_pins.py $$(HANDOFF_DEF_$(1)) \
    $$(HANDOFF_OUT_$(1))/$(TOP).lef $$(HANDOFF_OUT_$(1))/$(TOP)_pins.csv $$(SRAM_LEF_FLOW)
	@mkdir -p $$(@D)
	$$(PYTHON_EXE) tests/check_lef_pins.py --lef $$(HANDOFF_OUT_$(1))/$(TOP).lef \
	  --def $$(HANDOFF_DEF_$(1)) --pins $$(HANDOFF_OUT_$(1))/$(TOP)_pins.csv \
	  $$(addprefix --library-lef ,$$(HANDOFF_LIBRARY_LEFS)) > $$(@:.passed=.log) 2>&1 \
	  || { tail -n 30 $$(@:.passed=.log); exit 1; }
	tail -n 1 $$(@:.passed=.log)
	touch $$@

# Each model is timed twice: first as a cell of a chip of its own, whose
# figures go to a file, then the block at the same table points, which is
# held to them. CHECK_LIBERTY_FAULT plants a fault in a copy of the model.
$$(HANDOFF_LIB_CHECKS_$(1)): $$(HANDOFF_OUT_$(1))/checks/liberty_%.passed: \
    $$(HANDOFF_OUT_$(1))/$(TOP)_%.lib $$(HANDOFF_OUT_$(1))/$(TOP)_%.spef \
    $$(HANDOFF_OUT_$(1))/work/model_func.sdc $$(HANDOFF_LIBERTY_TESTS)
	$$(call check_liberty,$$(HANDOFF_OUT_$(1))/$(TOP)_$$*.lib,$$*,func,$(1))

$$(HANDOFF_GRADE_CHECKS_$(1)): $$(HANDOFF_OUT_$(1))/checks/liberty_func100_%.passed: \
    $$(HANDOFF_OUT_$(1))/$(TOP)_func100_%.lib $$(HANDOFF_OUT_$(1))/$(TOP)_%.spef \
    $$(HANDOFF_OUT_$(1))/work/model_func100.sdc $$(HANDOFF_LIBERTY_TESTS)
	$$(call check_liberty,$$(HANDOFF_OUT_$(1))/$(TOP)_func100_$$*.lib,$$*,func100,$(1))

$$(HANDOFF_TEST_CHECKS_$(1)): $$(HANDOFF_OUT_$(1))/checks/liberty_capture_%.passed: \
    $$(HANDOFF_OUT_$(1))/$(TOP)_capture_%.lib $$(HANDOFF_OUT_$(1))/$(TOP)_%.spef \
    $$(HANDOFF_OUT_$(1))/work/model_capture.sdc $$(HANDOFF_LIBERTY_TESTS)
	$$(call check_liberty,$$(HANDOFF_OUT_$(1))/$(TOP)_capture_$$*.lib,$$*,capture,$(1))

# The views are timed from their own folder, so that nothing of the project
# can stand in for a missing file.
$$(HANDOFF_OUT_$(1))/checks/timing_%.passed: tests/check_timing_views.tcl \
    $$(HANDOFF_OUT_$(1))/$(TOP)_%.sdc $$(HANDOFF_OUT_$(1))/work/%_slack.txt \
    $$(HANDOFF_OUT_$(1))/$(TOP).v $$(HANDOFF_SPEF_$(1))
	@mkdir -p $$(@D)
	cd $$(HANDOFF_OUT_$(1)) && \
	  CHECK_NETLIST=$(TOP).v CHECK_SDC=$(TOP)_$$*.sdc CHECK_REFERENCE=work/$$*_slack.txt \
	  CHECK_SRAM_LIB=$$(abspath $$(SRAM_LIB_FLOW)) CHECK_LIBS='$(HANDOFF_LIBS)' \
	  CHECK_SPEFS='$$(foreach corner,$(HANDOFF_CORNERS),$$(corner) $(TOP)_$$(corner).spef)' \
	  $$(HANDOFF_TIMER) $$(abspath tests/check_timing_views.tcl) > checks/timing_$$*.log 2>&1 \
	  || { tail -n 30 checks/timing_$$*.log; exit 1; }
	tail -n 2 $$(@:.passed=.log)
	touch $$@

endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_views,$(revision))))

# Chip-context checks of the abstract and the GDS
-include flow/handoff_chip.mk
