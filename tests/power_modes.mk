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

# The workload runs at the 100 MHz grade. Its target is the SRAMs' fixed
# 48 mW plus the rest of the specification's 85 mW goal scaled by 100/80,
# rounded down: 48 + 37 x 1.25 = 94.25, so 94 mW.
POWER_MODES_PERIOD_NS ?= 10
POWER_MODES_SDC       ?= constraints/func100.sdc
POWER_MODES_TARGET_MW ?= 94

CELL_LIB_TYP := $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

.PHONY: power-modes

# No prerequisite is a build product, so that the rule never starts the
# layout. The script fails on any input that is missing.
power-modes:
	CELL_LIB_SLOW=$(CELL_LIB_SLOW) CELL_LIB_TYP=$(CELL_LIB_TYP) CELL_LIB_FAST=$(CELL_LIB_FAST) \
	  SRAM_LIB=$(SRAM_LIB) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) \
	  LIMITS=signoff/$(TOP).limits.toml POWER_MODES_THREADS=$(POWER_MODES_THREADS) \
	  POWER_MODES_PERIOD_NS=$(POWER_MODES_PERIOD_NS) POWER_MODES_SDC=$(POWER_MODES_SDC) \
	  POWER_MODES_TARGET_MW=$(POWER_MODES_TARGET_MW) \
	  tests/power_modes.sh $(POWER_MODES_NETLIST) $(POWER_MODES_SPEF) $(POWER_MODES_OUT)
