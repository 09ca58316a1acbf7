# ============================================================================
# power_modes.mk : power of the routed netlist by mode
# ============================================================================

# The defaults are the routed base of this build and sign-off's extraction
# of it. Another build is named on the command line, for example
#   make power-modes POWER_MODES_NETLIST=COPY/6_final.v \
#     POWER_MODES_SPEF=COPY/ss_100C_1v60.spef POWER_MODES_OUT=build/power_modes/copy
POWER_MODES_NETLIST ?= $(BUILD)/6_final.v
POWER_MODES_SPEF    ?= $(SIGNOFF_OUT)/full/parasitics/ss_100C_1v60.spef
POWER_MODES_OUT     ?= build/power_modes
POWER_MODES_THREADS ?= 6

CELL_LIB_TYP := $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

.PHONY: power-modes

# No prerequisite is a build product, so that the rule never starts the
# layout. The script fails on any input that is missing.
power-modes:
	CELL_LIB_SLOW=$(CELL_LIB_SLOW) CELL_LIB_TYP=$(CELL_LIB_TYP) CELL_LIB_FAST=$(CELL_LIB_FAST) \
	  SRAM_LIB=$(SRAM_LIB) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) \
	  LIMITS=signoff/$(TOP).limits.toml POWER_MODES_THREADS=$(POWER_MODES_THREADS) \
	  tests/power_modes.sh $(POWER_MODES_NETLIST) $(POWER_MODES_SPEF) $(POWER_MODES_OUT)
