# ============================================================================
# handoff_chip.mk : chip-context checks of the abstract and the GDS
# ============================================================================

# Installed layouts of the kit's cells and of the SRAM, read in place
HANDOFF_KIT_GDS := $(CELL_GDS) $(SRAM_GDS)

# $(1) is the revision.
define handoff_chip_checks

HANDOFF_CHIP_CHECKS_$(1) := $$(HANDOFF_OUT_$(1))/checks/abstract_antenna.passed \
                            $$(HANDOFF_OUT_$(1))/checks/chip_gds.passed

handoff-check: $$(HANDOFF_CHIP_CHECKS_$(1))

# ----------------------------------------------------------------------------
# Antenna figures of the abstract
# ----------------------------------------------------------------------------
$$(HANDOFF_OUT_$(1))/checks/abstract_antenna.passed: tests/check_abstract_antenna.py \
    $$(HANDOFF_DEF_$(1)) $$(HANDOFF_OUT_$(1))/$(TOP).lef $$(SRAM_LEF_FLOW)
	@mkdir -p $$(@D)
	$$(PYTHON_EXE) tests/check_abstract_antenna.py --lef $$(HANDOFF_OUT_$(1))/$(TOP).lef \
	  --def $$(HANDOFF_DEF_$(1)) $$(addprefix --library-lef ,$$(HANDOFF_LIBRARY_LEFS)) \
	  > $$(@:.passed=.log) 2>&1 || { grep -v '^Warning' $$(@:.passed=.log) | tail -n 30; exit 1; }
	grep -h '^check_abstract_antenna: [0-9]* pins compared' $$(@:.passed=.log)
	tail -n 1 $$(@:.passed=.log)
	touch $$@

# ----------------------------------------------------------------------------
# GDS placed in a chip
# ----------------------------------------------------------------------------
$$(HANDOFF_OUT_$(1))/checks/chip_gds.passed: tests/check_chip_gds.py doc/integration.rst \
    $$(HANDOFF_OUT_$(1))/$(TOP).gds $$(HANDOFF_OUT_$(1))/$(TOP).lef $(HANDOFF_KIT_GDS)
	@mkdir -p $$(@D)
	$$(PYTHON_EXE) tests/check_chip_gds.py --gds $$(HANDOFF_OUT_$(1))/$(TOP).gds \
	  --lef $$(HANDOFF_OUT_$(1))/$(TOP).lef $$(addprefix --kit-gds ,$(HANDOFF_KIT_GDS)) \
	  --integration doc/integration.rst --work $$(HANDOFF_OUT_$(1))/work/chip_context \
	  > $$(@:.passed=.log) 2>&1 || { tail -n 30 $$(@:.passed=.log); exit 1; }
	tail -n 1 $$(@:.passed=.log)
	touch $$@

endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_chip_checks,$(revision))))
