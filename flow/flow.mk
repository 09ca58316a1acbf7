# ============================================================================
# flow.mk : layout stages from floorplan to GDS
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
PLACE_SCRIPTS     := flow/3_place.tcl flow/setup.tcl flow/padding.tcl flow/place.tcl flow/sram_capture.tcl \
                     flow/spares.tcl flow/spare_plan.tcl \
                     flow/scan_stitch.tcl flow/report_usage.tcl

# The layout reads the flow platform's cell LEF (see flow/setup.tcl).
LAYOUT_CELL_LEF  := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

FLOORPLAN_INPUTS := $(NETLIST) $(SDC_FLOW) $(SDC_COMMON) $(SRAM_LEF_FLOW) $(SRAM_LIB_FLOW) \
                    $(CELL_LIB_SLOW) $(TECH_LEF) $(LAYOUT_CELL_LEF) $(FLOORPLAN_SCRIPTS)
PLACE_INPUTS     := $(FLOORPLAN_DB) $(SDC_FLOW) $(SDC_COMMON) $(SRAM_LIB_FLOW) \
                    $(CELL_LIB_SLOW) $(PLACE_SCRIPTS)

.PHONY: floorplan cts route repair final gds

floorplan: $(FLOORPLAN_DB)

place: $(PLACED_IMAGE)

# ============================================================================
# Floorplan for synthesis
# ============================================================================

# Synthesis reads the die, pins and SRAM places from the floorplan of a first
# netlist. The outline is frozen, so they are those of the layout.
FRAME_DIR       := $(SYNTH_DIR)/frame
FRAME_NETLIST   := $(FRAME_DIR)/$(TOP).v
SYNTH_FLOORPLAN := $(FRAME_DIR)/frame.def
FRAME_INPUTS    := $(FRAME_NETLIST) $(SDC_FLOW) $(SDC_COMMON) $(SRAM_LEF_FLOW) $(SRAM_LIB_FLOW) \
                   flow/frame.tcl flow/setup.tcl flow/floorplan.tcl flow/pins.tcl

$(FRAME_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@mkdir -p $(FRAME_DIR)
	$(FRAME_SYNTH_COMMAND) || { tail -n 20 $(FRAME_DIR)/synth.log; exit 1; }

$(FRAME_DIR)/frame.sha256: force $(FRAME_NETLIST) $(SRAM_LEF_FLOW) $(SRAM_LIB_FLOW)
	$(call content_stamp,$(FRAME_INPUTS),PNR=$(PNR))

$(SYNTH_FLOORPLAN): $(FRAME_DIR)/frame.sha256
	$(FLOW_ENV) NETLIST=$(FRAME_NETLIST) FRAME_DEF=$@ $(PNR) flow/frame.tcl > $(FRAME_DIR)/frame.log 2>&1 \
	  || { tail -n 20 $(FRAME_DIR)/frame.log; exit 1; }
	test -s $@

$(NETLIST): $(SYNTH_FLOORPLAN)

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
	grep -h '^spares:\|^scan_stitch:\|^worst slack\|^tns\|^usage:' $(FLOW_LOGS)/3_place.log

$(PLACED_IMAGE): $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) $(OPENROAD) -no_init -exit flow/image.tcl \
	  > $(FLOW_LOGS)/3_place_image.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/3_place_image.log; exit 1; }
	test -s $@

# ============================================================================
# Clock trees
# ============================================================================

CTS_DB       := $(BUILD)/4_cts.odb
CTS_SCRIPTS  := flow/4_cts.tcl flow/setup.tcl flow/padding.tcl flow/cts.tcl flow/clock_trunk.tcl flow/report_timing.tcl \
                flow/report_usage.tcl
CTS_INPUTS   := $(PLACED_DB) $(SDC_FLOW) $(SDC_COMMON) $(SRAM_LIB_FLOW) \
                $(CELL_LIB_SLOW) $(CELL_LIB_FAST) $(CTS_SCRIPTS)

# Lines of the stage logs that give the results
STAGE_SUMMARY := '^route:\|^repair:\|^worst slack\|^tns\|^timing: worst clock\|^usage:'

cts: $(CTS_DB)

$(BUILD)/4_cts.sha256: force $(PLACED_DB)
	$(call content_stamp,$(CTS_INPUTS),PNR=$(PNR))

$(CTS_DB): $(BUILD)/4_cts.sha256
	@test -n '$(strip $(PNR))' || { echo 'flow.mk: PNR, the layout command, is not set'; exit 1; }
	@mkdir -p $(FLOW_LOGS)
	$(FLOW_ENV) $(PNR) flow/4_cts.tcl > $(FLOW_LOGS)/4_cts.log 2>&1 \
	  || { tail -n 20 $(FLOW_LOGS)/4_cts.log; exit 1; }
	grep -h $(STAGE_SUMMARY) $(FLOW_LOGS)/4_cts.log

# ============================================================================
# Routing
# ============================================================================

ROUTED_DB     := $(BUILD)/5_route.odb
ROUTE_SCRIPTS := flow/5_route.tcl flow/setup.tcl flow/padding.tcl flow/route.tcl flow/extract.tcl \
                 flow/report_timing.tcl flow/report_usage.tcl
ROUTE_INPUTS  := $(CTS_DB) $(SDC_FLOW) $(SDC_COMMON) $(SRAM_LIB_FLOW) \
                 $(CELL_LIB_SLOW) $(CELL_LIB_FAST) $(ROUTE_SCRIPTS)

route: $(ROUTED_DB)

$(BUILD)/5_route.sha256: force $(CTS_DB)
	$(call content_stamp,$(ROUTE_INPUTS),PNR=$(PNR))

# A stop file left from an earlier run would end the detailed route at once.
$(ROUTED_DB): $(BUILD)/5_route.sha256
	@test -n '$(strip $(PNR))' || { echo 'flow.mk: PNR, the layout command, is not set'; exit 1; }
	@mkdir -p $(FLOW_LOGS)
	rm -f $(BUILD)/5_route.stop
	$(FLOW_ENV) $(PNR) flow/5_route.tcl > $(FLOW_LOGS)/5_route.log 2>&1 \
	  || { tail -n 20 $(FLOW_LOGS)/5_route.log; exit 1; }
	grep -h $(STAGE_SUMMARY) $(FLOW_LOGS)/5_route.log

# ============================================================================
# Repair on extracted wires
# ============================================================================

REPAIRED_DB    := $(BUILD)/5_repair.odb
REPAIR_SCRIPTS := flow/5_repair.tcl flow/setup.tcl flow/padding.tcl flow/routed_repair.tcl flow/extract.tcl \
                  flow/report_timing.tcl flow/report_usage.tcl
REPAIR_INPUTS  := $(ROUTED_DB) $(SDC_FLOW) $(SDC_COMMON) $(SRAM_LIB_FLOW) \
                  $(CELL_LIB_SLOW) $(CELL_LIB_FAST) $(REPAIR_SCRIPTS)

repair: $(REPAIRED_DB)

$(BUILD)/5_repair.sha256: force $(ROUTED_DB)
	$(call content_stamp,$(REPAIR_INPUTS),PNR=$(PNR))

$(REPAIRED_DB): $(BUILD)/5_repair.sha256
	@test -n '$(strip $(PNR))' || { echo 'flow.mk: PNR, the layout command, is not set'; exit 1; }
	@mkdir -p $(FLOW_LOGS)
	rm -f $(BUILD)/5_repair.stop
	$(FLOW_ENV) $(PNR) flow/5_repair.tcl > $(FLOW_LOGS)/5_repair.log 2>&1 \
	  || { tail -n 20 $(FLOW_LOGS)/5_repair.log; exit 1; }
	grep -h $(STAGE_SUMMARY) $(FLOW_LOGS)/5_repair.log

# ============================================================================
# Final views
# ============================================================================

FINAL_DB      := $(BUILD)/6_final.odb
FINAL_NETLIST := $(BUILD)/6_final.v
FINAL_IMAGE   := $(BUILD)/6_final.png
FINAL_SCRIPTS := flow/6_final.tcl flow/setup.tcl flow/finish.tcl flow/report_usage.tcl
FINAL_INPUTS  := $(REPAIRED_DB) $(SDC_FLOW) $(SDC_COMMON) $(SRAM_LIB_FLOW) \
                 $(CELL_LIB_SLOW) $(CELL_LIB_FAST) $(FINAL_SCRIPTS)

final: $(FINAL_DEF) $(FINAL_IMAGE)

$(BUILD)/6_final.sha256: force $(REPAIRED_DB)
	$(call content_stamp,$(FINAL_INPUTS),PNR=$(PNR))

$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) &: $(BUILD)/6_final.sha256
	@test -n '$(strip $(PNR))' || { echo 'flow.mk: PNR, the layout command, is not set'; exit 1; }
	@mkdir -p $(FLOW_LOGS)
	$(FLOW_ENV) $(PNR) flow/6_final.tcl > $(FLOW_LOGS)/6_final.log 2>&1 \
	  || { tail -n 20 $(FLOW_LOGS)/6_final.log; exit 1; }
	grep -h $(STAGE_SUMMARY) $(FLOW_LOGS)/6_final.log

$(FINAL_IMAGE): $(FINAL_DEF) flow/final_image.tcl
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) $(OPENROAD) -no_init -exit flow/final_image.tcl \
	  > $(FLOW_LOGS)/6_final_image.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/6_final_image.log; exit 1; }
	test -s $@

CLOCK_IMAGE := $(BUILD)/6_clock.png

.PHONY: clock-image
clock-image: $(CLOCK_IMAGE)

$(CLOCK_IMAGE): $(FINAL_DEF) flow/clock_image.tcl
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) $(OPENROAD) -no_init -exit flow/clock_image.tcl \
	  > $(FLOW_LOGS)/6_clock_image.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/6_clock_image.log; exit 1; }
	test -s $@

# ============================================================================
# GDS
# ============================================================================

# KLayout merges the routed DEF with the kit's cell layouts and the SRAM's.
PYTHON_EXE    ?= python3
KLAYOUT_TECH  := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
CELL_GDS      := $(KIT_LIBS)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS      := $(KIT_LIBS)/sky130_sram_macros/gds/$(SRAM_NAME).gds
GDS_INPUTS    := $(FINAL_DEF) flow/gds.py $(KLAYOUT_TECH) $(TECH_LEF) $(LAYOUT_CELL_LEF) \
                 $(SRAM_LEF_FLOW) $(CELL_GDS) $(SRAM_GDS)

gds: $(FINAL_GDS)

$(BUILD)/6_final_gds.sha256: force $(FINAL_DEF)
	$(call content_stamp,$(GDS_INPUTS),)

$(FINAL_GDS): $(BUILD)/6_final_gds.sha256
	@test -f '$(KLAYOUT_TECH)' || { echo 'flow.mk: no KLayout technology at $(KLAYOUT_TECH)'; exit 1; }
	$(PYTHON_EXE) flow/gds.py --technology $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) --lef $(LAYOUT_CELL_LEF) --lef $(SRAM_LEF_FLOW) \
	  --layout $(CELL_GDS) --layout $(SRAM_GDS) \
	  --def $(FINAL_DEF) --output $@ > $(FLOW_LOGS)/6_final_gds.log 2>&1 \
	  || { tail -n 20 $(FLOW_LOGS)/6_final_gds.log; exit 1; }
	grep -h '^gds:' $(FLOW_LOGS)/6_final_gds.log

# ============================================================================
# Layers against another GDS
# ============================================================================

# A revision made in metal alone must leave every layer below li1 as the
# reference has it. The reference must be named, and the candidate is this
# build's GDS unless another is named.
GDS_LAYERS_REFERENCE ?=
GDS_LAYERS_CANDIDATE ?= $(FINAL_GDS)
GDS_LAYERS_LOG       ?= build/checks/gds_layers.log

GDS_LAYERS_COMMAND = mkdir -p $(dir $(GDS_LAYERS_LOG)) && \
  $(PYTHON_EXE) tests/gds_layers.py --reference '$(GDS_LAYERS_REFERENCE)' \
  --candidate '$(GDS_LAYERS_CANDIDATE)' --threads $(TOOL_THREADS) | tee $(GDS_LAYERS_LOG)

.PHONY: gds-layers
gds-layers:
	$(GDS_LAYERS_COMMAND)
