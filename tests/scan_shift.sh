#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : scan shift simulation of a stitched netlist
# ============================================================================
#
# Usage: tests/scan_shift.sh NETLIST.v

set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:?usage: tests/scan_shift.sh NETLIST.v}
name=$(basename "$netlist" .v)
work=build/checks/scan_shift/$name
threads=2
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

for file in "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
            tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv tests/scan_shift_tb.sv; do
  [[ -f $file ]] || { echo "SCAN SHIFT FAIL missing $file"; exit 1; }
done
command -v verilator > /dev/null || { echo "SCAN SHIFT FAIL verilator not found"; exit 1; }

rm -rf "$work"
mkdir -p "$work"

# ============================================================================
# Chains
# ============================================================================

status=0
python3 tests/scan_chains.py "$netlist" --plusargs "$work/chains.args" > "$work/chains.log" 2>&1 || status=$?
cat "$work/chains.log"
if [[ $status -ne 0 ]]; then
  echo "SCAN SHIFT FAIL the chains of $netlist could not be traced"
  exit 1
fi

# Tap and antenna cells carry no logic and only slow the build down.
grep -vE '^\s*sky130_fd_sc_hd__(tapvpwrvgnd|diode|fill|decap)_[0-9]+\s+\S+\s*\(.*\);\s*$' \
  "$netlist" > "$work/netlist.v" || true

# ============================================================================
# Build and shift
# ============================================================================

# The generated model is large and runs once, so it is compiled without
# optimization, which cuts the build from about 15 minutes to 2.
timeout 1200 verilator --binary --timing -j "$threads" --build-jobs "$threads" \
  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module scan_shift_tb --Mdir "$work/obj" -o scan_shift \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv \
  "$work/netlist.v" tests/scan_shift_tb.sv > "$work/build.log" 2>&1 || {
  echo "SCAN SHIFT FAIL the simulation does not build, see $work/build.log"
  exit 1
}

mapfile -t plusargs < "$work/chains.args"
timeout 300 "$work/obj/scan_shift" +verilator+rand+reset+2 +seed=1 "${plusargs[@]}" \
  > "$work/shift.log" 2>&1 || status=$?
grep -E '^(chain|SCAN SHIFT)' "$work/shift.log" || true

if [[ $status -ne 0 ]] || grep -q 'SCAN SHIFT FAIL' "$work/shift.log" \
   || ! grep -q '^SCAN SHIFT PASS' "$work/shift.log"; then
  echo "SCAN SHIFT FAIL simulation exit $status, log in $work/shift.log"
  exit 1
fi
