#!/usr/bin/env bash
# ============================================================================
# reg_latency.sh : register handshake latency with clk_core at 10 ns
# ============================================================================
#
# Usage: tests/reg_latency.sh [PLUSARG...]
# SIM_COMMAND names the four-state simulator and comes from tools/tools.mk.
# REG_LATENCY_DIR moves the work folder. Plusargs go to the testbench, for
# example +max_edges=N.

set -euo pipefail
cd "$(dirname "$0")/.."

# Design description, design.json unless another is named
export DESIGN_JSON=${DESIGN_JSON:-design.json}

work=${REG_LATENCY_DIR:-build/checks/reg_latency}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

if [[ -z ${SIM_COMMAND:-} ]]; then
  echo "REG LATENCY FAIL SIM_COMMAND is not set (make reg-latency-100 sets it)"
  exit 1
fi
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$DESIGN_JSON"; do
  [[ -f $file ]] || { echo "REG LATENCY FAIL missing $file"; exit 1; }
done

# ============================================================================
# File list
# ============================================================================

mkdir -p "$work"
{
  echo "+define+FUNCTIONAL"
  echo "+define+UNIT_DELAY="
  echo "-v $cells/primitives.v"
  echo "-v $cells/sky130_fd_sc_hd.v"
  python3 -c 'import json, os
for path in json.load(open(os.environ["DESIGN_JSON"]))["files"]:
    print(path)'
  echo tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv
  echo tests/reg_latency_tb.sv
} > "$work/files.f"
while read -r entry; do
  path=${entry#-v }
  [[ $path == +* || -f $path ]] || { echo "REG LATENCY FAIL missing $path"; exit 1; }
done < "$work/files.f"

# ============================================================================
# Simulation
# ============================================================================

status=0
timeout 600 $SIM_COMMAND -f "$work/files.f" --top reg_latency_tb --seed 1 \
  +sram_period_ns=10 "$@" > "$work/sim.log" 2>&1 || status=$?
grep -E '^(phase|accesses|TEST)' "$work/sim.log" || true

last=$(grep -E '^TEST (PASS|FAIL)' "$work/sim.log" | tail -n 1 || true)
if [[ $status -ne 0 || $last != 'TEST PASS' ]] || grep -q 'TEST FAIL' "$work/sim.log"; then
  echo "REG LATENCY FAIL simulator exit $status, log in $work/sim.log"
  exit 1
fi
echo "REG LATENCY PASS"
