#!/usr/bin/env bash
# ============================================================================
# run_lanes.sh : workload run at three and six rotation lanes
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

kit_models=tests/kit_cells.sv
threads=2

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if [ "${#rtl_files[@]}" -eq 0 ]; then
  echo "run_lanes: design.json lists no RTL files" >&2
  exit 1
fi
for file in "${rtl_files[@]}" "$kit_models"; do
  if [ ! -f "$file" ]; then
    echo "run_lanes: missing $file" >&2
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# One build and run per lane count
# ----------------------------------------------------------------------------

# Only the default of LANES changes in a copy of the top, because the
# testbench never overrides a parameter.
run_lanes() {
  local lanes=$1
  local folder=build/bench/lanes_$lanes
  local sources=()
  local file

  rm -rf "$folder"
  mkdir -p "$folder"
  if [ "$(grep -cE 'parameter int LANES *= *[0-9]+' rtl/sabha_bf.sv)" -ne 1 ]; then
    echo "run_lanes: rtl/sabha_bf.sv has no single 'parameter int LANES = N'" >&2
    return 1
  fi
  sed -E "s/(parameter int LANES *= *)[0-9]+/\1$lanes/" rtl/sabha_bf.sv > "$folder/sabha_bf.sv"

  for file in "${rtl_files[@]}"; do
    if [ "$file" = rtl/sabha_bf.sv ]; then
      sources+=("$folder/sabha_bf.sv")
    else
      sources+=("$file")
    fi
  done

  verilator --binary --timing -j "$threads" --build-jobs "$threads" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD -Wno-MODDUP -Wno-UNOPTFLAT \
    --top-module sabha_bf_tb --Mdir "$folder/obj" -o bench \
    "$kit_models" "${sources[@]}" \
    tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/sabha_bf_tb.sv > "$folder/build.log" 2>&1 || {
    echo "run_lanes: LANES = $lanes does not build, see $folder/build.log" >&2
    return 1
  }

  timeout 300 "$folder/obj/bench" +test=workload +lanes="$lanes" +period_ns=12.5 > "$folder/run.log" 2>&1 || true
  if ! grep -v -E '^- ' "$folder/run.log" | grep -v '^\s*$' | tail -n 1 | grep -qx 'BENCH PASS' \
     || grep -q 'BENCH FAIL' "$folder/run.log"; then
    echo "run_lanes: LANES = $lanes FAILED, see $folder/run.log" >&2
    grep 'BENCH FAIL' "$folder/run.log" | head -n 5 >&2 || true
    return 1
  fi
  echo "run_lanes: LANES = $lanes passed"
}

# ----------------------------------------------------------------------------
# Both lane counts
# ----------------------------------------------------------------------------

status=0
run_lanes 3 || status=1
run_lanes 6 || status=1
exit $status
