# ============================================================================
# flow.mk : floorplan and placement stages
# ============================================================================

OPENROAD ?= openroad

FLOORPLAN_DB   := $(BUILD)/2_floorplan.odb
POWER_SOURCES  := $(BUILD)/power_sources.toml
PLACED_IMAGE   := $(BUILD)/3_place.png
FLOW_LOGS      := $(BUILD)/logs

FLOW_ENV = RESULTS_DIR=$(BUILD) NETLIST=$(NETLIST) SDC_FILE=$(SDC_FLOW) \
           SRAM_LEF=$(SRAM_LEF_FLOW) SRAM_LIB=$(SRAM_LIB_FLOW)

FLOORPLAN_SCRIPTS := flow/2_floorplan.tcl flow/setup.tcl flow/floorplan.tcl flow/taps.tcl \
                     flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl flow/power_sources.tcl \
                     flow/report_usage.tcl
PLACE_SCRIPTS     := flow/3_place.tcl flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl \
                     flow/report_usage.tcl

FLOORPLAN_INPUTS := $(NETLIST) $(SDC_FLOW) $(SDC_COMMON) $(SRAM_LEF_FLOW) $(SRAM_LIB_FLOW) \
                    $(CELL_LIB_SLOW) $(TECH_LEF) $(CELL_LEF) $(FLOORPLAN_SCRIPTS)
PLACE_INPUTS     := $(FLOORPLAN_DB) $(SDC_FLOW) $(SDC_COMMON) $(SRAM_LIB_FLOW) \
                    $(CELL_LIB_SLOW) $(PLACE_SCRIPTS)

.PHONY: floorplan

floorplan: $(FLOORPLAN_DB)

place: $(PLACED_IMAGE)

# ============================================================================
# Floorplan
# ============================================================================

$(BUILD)/2_floorplan.sha256: force $(NETLIST) $(SRAM_LEF_FLOW) $(SRAM_LIB_FLOW)
	$(call content_stamp,$(FLOORPLAN_INPUTS),PNR=$(PNR))

$(FLOORPLAN_DB) $(POWER_SOURCES) &: $(BUILD)/2_floorplan.sha256
	@test -n '$(strip $(PNR))' || { echo 'flow.mk: PNR, the layout command, is not set'; exit 1; }
	@mkdir -p $(FLOW_LOGS)
	$(FLOW_ENV) $(PNR) flow/2_floorplan.tcl > $(FLOW_LOGS)/2_floorplan.log 2>&1 \
	  || { tail -n 20 $(FLOW_LOGS)/2_floorplan.log; exit 1; }
	grep -h '^floorplan:\|^scan_swap:\|^power_sources:\|^usage:' $(FLOW_LOGS)/2_floorplan.log

# ============================================================================
# Placement
# ============================================================================

$(BUILD)/3_place.sha256: force $(FLOORPLAN_DB)
	$(call content_stamp,$(PLACE_INPUTS),PNR=$(PNR))

$(PLACED_DB) $(PLACED_DEF) &: $(BUILD)/3_place.sha256
	@test -n '$(strip $(PNR))' || { echo 'flow.mk: PNR, the layout command, is not set'; exit 1; }
	@mkdir -p $(FLOW_LOGS)
	$(FLOW_ENV) $(PNR) flow/3_place.tcl > $(FLOW_LOGS)/3_place.log 2>&1 \
	  || { tail -n 20 $(FLOW_LOGS)/3_place.log; exit 1; }
	grep -h '^scan_stitch:\|^worst slack\|^tns\|^usage:' $(FLOW_LOGS)/3_place.log

$(PLACED_IMAGE): $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) $(OPENROAD) -no_init -exit flow/image.tcl \
	  > $(FLOW_LOGS)/3_place_image.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/3_place_image.log; exit 1; }
	test -s $@
