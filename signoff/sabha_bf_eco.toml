# ============================================================================
# sabha_bf_eco.toml : sign-off configuration of the functional ECO revision
# ============================================================================

include  = "signoff/sabha_bf.limits.toml"
name     = "sabha_bf-eco"
design   = "build/sabha_bf_eco/design.json"
patience = 3

# The base's build, whose routed database the ECO starts from
[vars]
base = "build/sabha_bf"

# ============================================================================
# Files
# ============================================================================

[files]
synth = "build/sabha_bf_eco/synth/sabha_bf.v"
def   = "build/sabha_bf_eco/7_eco.def"
gds   = "build/sabha_bf_eco/7_eco.gds"

# ============================================================================
# Coverage
# ============================================================================

[[coverage.exclude]]
module = "recombiner"
text   = ["hold_data_accepted = hold_load_accepted ?", "hold_user_accepted = hold_load_accepted ?",
          "hold_last_accepted = hold_load_accepted ?"]
reason = "unreachable: make recombiner-proof proves by k-induction from reset, with every input free, that a new fan sum never meets a full hold register, so hold_load_accepted is never 1"

# ============================================================================
# Frozen layout
# ============================================================================

[frozen]
start  = "$base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["met5", "via4"]
reason = "the ECO changes the curvature choice of the focus sequencer and the revision field in metal alone, on spare cells and tie cells of the routed base; every cell, the clock tree, SRAMs, pins and power grid stay as they are"

# ============================================================================
# ECO size
# ============================================================================

# A metal-only revision adds and moves no cell. The specification's bound of
# 300 cells added or moved stays on their sum.

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "eco_cells_added_or_moved"
value  = "cells_added + cells_moved"
max    = 300

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "$base/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["stave_tdata[12]", "stave_tdata[13]", "stave_tdata[14]", "stave_tdata[15]",
          "stave_tdata[28]", "stave_tdata[29]", "stave_tdata[30]", "stave_tdata[31]"]
reason = "bits 15:12 and 31:28 of a stave word are reserved and ignored, as the interface specification states"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "func100"
sdc  = ["constraints/func100.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ============================================================================
# Port budgets outside the specification's
# ============================================================================

[[timing.port]]
name      = "stave_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = "beam_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name      = "reg_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = "scan_*"
modes     = ["func100"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ============================================================================
# Timing cases
# ============================================================================

[[timing.macro_pin]]
name   = ["*.u_macro/addr0*", "*.u_macro/wmask0*", "*.u_macro/addr1*"]
reason = "the SRAM view limits these pins to 0.04 ns of slew, which no cell meets; its setup and hold tables are flat in slew, and the SDC holds every net of the design to 0.75 ns"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_port.req_level"]
reason = "request level of the register port, clk_reg to clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_file.core_ack"]
reason = "acknowledge level of the register file, clk_core to clk_reg"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.core_we", "u_register_port.core_addr", "u_register_port.core_wdata"]
reason = "held request fields, stable from before the request level rises until the acknowledge returns; the register file reads them only behind the request synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_register_file.core_rdata"]
reason = "read data, held by the register file until the request falls; reg_rdata loads it only behind the acknowledge synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func", "func100"]
reason = "each reset is asserted asynchronously and released through a two-stage reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["shift", "capture"]
reason = "scan mode bypasses the reset synchronizers, so the tester drives every asynchronous clear from the pin and holds it still while it shifts and captures"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flops are swapped in and stitched by location during layout; the RTL ties scan_out low"

# ============================================================================
# Power
# ============================================================================

# The base's feed points: both rails at the west and east ends of every met5
# strap, as the floorplan stage writes them to its power_sources.toml.
[power]
sources.VDD = [
  ["met5", 4.000, 1054.040], ["met5", 5560.400, 1054.040],
  ["met5", 4.000, 998.840], ["met5", 5560.400, 998.840],
  ["met5", 4.000, 943.640], ["met5", 5560.400, 943.640],
  ["met5", 4.000, 888.440], ["met5", 5560.400, 888.440],
  ["met5", 4.000, 833.240], ["met5", 5560.400, 833.240],
  ["met5", 4.000, 778.040], ["met5", 5560.400, 778.040],
  ["met5", 4.000, 722.840], ["met5", 5560.400, 722.840],
  ["met5", 4.000, 667.640], ["met5", 5560.400, 667.640],
  ["met5", 4.000, 612.440], ["met5", 5560.400, 612.440],
  ["met5", 4.000, 557.240], ["met5", 5560.400, 557.240],
  ["met5", 4.000, 502.040], ["met5", 5560.400, 502.040],
  ["met5", 4.000, 446.840], ["met5", 5560.400, 446.840],
  ["met5", 4.000, 391.640], ["met5", 5560.400, 391.640],
  ["met5", 4.000, 336.440], ["met5", 5560.400, 336.440],
  ["met5", 4.000, 281.240], ["met5", 5560.400, 281.240],
  ["met5", 4.000, 226.040], ["met5", 5560.400, 226.040],
  ["met5", 4.000, 170.840], ["met5", 5560.400, 170.840],
  ["met5", 4.000, 115.640], ["met5", 5560.400, 115.640],
  ["met5", 4.000, 60.440], ["met5", 5560.400, 60.440]
]
sources.VSS = [
  ["met5", 4.000, 1081.640], ["met5", 5560.400, 1081.640],
  ["met5", 4.000, 1026.440], ["met5", 5560.400, 1026.440],
  ["met5", 4.000, 971.240], ["met5", 5560.400, 971.240],
  ["met5", 4.000, 916.040], ["met5", 5560.400, 916.040],
  ["met5", 4.000, 860.840], ["met5", 5560.400, 860.840],
  ["met5", 4.000, 805.640], ["met5", 5560.400, 805.640],
  ["met5", 4.000, 750.440], ["met5", 5560.400, 750.440],
  ["met5", 4.000, 695.240], ["met5", 5560.400, 695.240],
  ["met5", 4.000, 640.040], ["met5", 5560.400, 640.040],
  ["met5", 4.000, 584.840], ["met5", 5560.400, 584.840],
  ["met5", 4.000, 529.640], ["met5", 5560.400, 529.640],
  ["met5", 4.000, 474.440], ["met5", 5560.400, 474.440],
  ["met5", 4.000, 419.240], ["met5", 5560.400, 419.240],
  ["met5", 4.000, 364.040], ["met5", 5560.400, 364.040],
  ["met5", 4.000, 308.840], ["met5", 5560.400, 308.840],
  ["met5", 4.000, 253.640], ["met5", 5560.400, 253.640],
  ["met5", 4.000, 198.440], ["met5", 5560.400, 198.440],
  ["met5", 4.000, 143.240], ["met5", 5560.400, 143.240],
  ["met5", 4.000, 88.040], ["met5", 5560.400, 88.040],
  ["met5", 4.000, 32.840], ["met5", 5560.400, 32.840]
]
