#!/usr/bin/env bash
# ============================================================================
# reset_xcheck.sh : four-state simulation of reset and traffic
# ============================================================================
#
# Usage: tests/reset_xcheck.sh [RTL_DIR]
# SIM_COMMAND names the four-state simulator and comes from tools/tools.mk.

set -euo pipefail
cd "$(dirname "$0")/.."

rtl_dir=${1:-rtl}
work=${RESET_XCHECK_DIR:-build/checks/reset_xcheck}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

if [[ -z ${SIM_COMMAND:-} ]]; then
  echo "RESET XCHECK FAIL SIM_COMMAND is not set (make reset-xcheck sets it)"
  exit 1
fi
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" design.json; do
  [[ -f $file ]] || { echo "RESET XCHECK FAIL missing $file"; exit 1; }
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
  python3 -c 'import json, sys
for path in json.load(open("design.json"))["files"]:
    print(path.replace("rtl/", sys.argv[1].rstrip("/") + "/", 1))' "$rtl_dir"
  echo tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv
  echo tests/reset_xcheck_tb.sv
} > "$work/files.f"
while read -r entry; do
  path=${entry#-v }
  [[ $path == +* || -f $path ]] || { echo "RESET XCHECK FAIL missing $path"; exit 1; }
done < "$work/files.f"

# ============================================================================
# Simulation
# ============================================================================

status=0
timeout 600 $SIM_COMMAND -f "$work/files.f" --top reset_xcheck_tb +seed=1 \
  > "$work/sim.log" 2>&1 || status=$?
grep -E 'RESET XCHECK|core cycles' "$work/sim.log" || true

if [[ $status -ne 0 ]] || grep -q 'RESET XCHECK FAIL' "$work/sim.log" \
   || ! grep -qx 'RESET XCHECK PASS' "$work/sim.log"; then
  echo "RESET XCHECK FAIL simulator exit $status, log in $work/sim.log"
  exit 1
fi
