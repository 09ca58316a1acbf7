# ============================================================================
# tools.mk : command lines of synthesis, simulation and equivalence
# ============================================================================

TOOL_THREADS := 4

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_ENV = SYNTH_THREADS=$(TOOL_THREADS) \
            SYNTH_PARAMETERS='LANES=$(LANES)' \
            SYNTH_RESETS='$(RESET_PORTS)' \
            SYNTH_EXTRA_DONT_USE='$(SYNTH_EXTRA_DONT_USE)' \
            SIGNOFF_HELPERS=$(SIGNOFF_HELPERS) \
            CELL_LIB=$(CELL_LIB_SLOW) \
            SRAM_LIB=$(SRAM_LIB) \
            TECH_LEF=$(TECH_LEF) \
            CELL_LEF=$(CELL_LEF) \
            SRAM_LEF=$(SRAM_LEF)

SYNTH_COMMAND = $(SYNTH_ENV) SYNTH_FLOORPLAN=$(SYNTH_FLOORPLAN) gatesyn tools/synth.tcl $(TOP) $(NETLIST) \
                $(SDC_SYNTH) $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1

# The netlist from which the floorplan for synthesis is made, built without one
FRAME_SYNTH_COMMAND = $(SYNTH_ENV) SYNTH_FLOORPLAN= gatesyn tools/synth.tcl $(TOP) $(FRAME_NETLIST) \
                      $(SDC_SYNTH) $(FRAME_DIR) $(RTL_FILES) > $(FRAME_DIR)/synth.log 2>&1

TOOL_VERSIONS = gatesyn --version && eqcheck --version && laypnr --version && poppy --version

# ============================================================================
# Simulation
# ============================================================================

# Four-state simulator for the project's own test scripts
SIM_COMMAND = poppy sim --threads 2 --build-threads 2
export SIM_COMMAND

# ============================================================================
# Layout
# ============================================================================

# The layout scripts in flow/ run under this command.
PNR = laypnr -no_init -no_splash -exit

# Clock figures of a database
CLOCK_REPORT_COMMAND = $(PNR)
ECO_PROVISION_COMMAND = $(PNR)
SPARE_REPORT_COMMAND = $(PNR)
SCAN_ENABLE_REPORT_COMMAND = $(PNR)

# The placed database is written out as Verilog for the equivalence job.
PLACED_NETLIST_COMMAND = $(PNR) \
    <(printf '%s\n' 'read_db $(PLACED_DB)' 'write_verilog $(PLACED_NETLIST)') \
    > $(PLACED_NETLIST).log 2>&1

# ============================================================================
# Equivalence
# ============================================================================

# The reference is the RTL as written, without the scan outputs, which only
# the stitched netlist drives.
EQUIV_REFERENCE_COMMAND = gatesyn ref --top $(TOP) -G LANES=$(LANES) \
    --lib $(CELL_LIB_SLOW) --lib $(SRAM_LIB) --remove-port scan_out \
    --findings $(EQUIV_WORK)/in/ref.findings --threads $(TOOL_THREADS) \
    -o $(EQUIV_WORK)/in/ref.v $(RTL_FILES) > $(EQUIV_WORK)/ref.log 2>&1

# The candidate loses its scan outputs too: the port goes from the header and
# its declaration becomes a wire.
EQUIV_CANDIDATE_COMMAND = perl -0pe \
    's/(module\s+$(TOP)\s*\()([^;]*?)\)\s*;/$$1 . join(", ", grep { $$_ ne "scan_out" } map { s{^\s+|\s+$$}{}gr } split(m{,}, $$2)) . ");"/e; \
     s/^(\s*)output(\s+\[[^\]]*\])?\s+scan_out\s*;/$$1wire$$2 scan_out;/m' \
    $(EQUIV_NETLIST) > $(EQUIV_WORK)/in/net.v

EQUIV_JOB_COMMAND = sed -e 's|@TOP@|$(TOP)|g' \
    -e 's|@CELL_LIB@|$(CELL_LIB_SLOW)|g' -e 's|@SRAM_LIB@|$(SRAM_LIB)|g' \
    -e 's|@THREADS@|$(TOOL_THREADS)|g' tools/equiv.yaml.in > $(EQUIV_WORK)/job.yaml

# The checker refuses links and inputs in its own folder, so it runs in the
# real build folder with its inputs one level below.
EQUIV_COMMAND = (cd $(realpath $(EQUIV_WORK)) && \
    eqcheck --config job.yaml > equiv.log 2>&1)
