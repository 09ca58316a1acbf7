#!/usr/bin/env bash
# ============================================================================
# toggle_coverage.sh : toggle coverage of the RTL over every bench run
# ============================================================================
#
# Usage: tests/toggle_coverage.sh
# TOGGLE_DIR moves the work folder, and TOGGLE_PLUSARGS adds plusargs to
# every run. The figure is a record, not a bar: the script fails only when a
# run fails or the counts can't be read.

set -euo pipefail
cd "$(dirname "$0")/.."

# Design description, design.json unless another is named
export DESIGN_JSON=${DESIGN_JSON:-design.json}

work=${TOGGLE_DIR:-build/checks/toggle_coverage}
threads=4
cells=tests/kit_cells.sv
period_plusargs=(+period_ns=12.5)

# ============================================================================
# Sources and runs
# ============================================================================

[[ -f $DESIGN_JSON ]] || { echo "TOGGLE FAIL missing $DESIGN_JSON"; exit 1; }
mapfile -t sources < <(python3 -c 'import json, os
design = json.load(open(os.environ["DESIGN_JSON"]))
for path in design["files"] + design["bench"]["files"]:
    print(path)')
mapfile -t runs < <(python3 -c 'import json, os
for plusargs in json.load(open(os.environ["DESIGN_JSON"]))["bench"]["plusargs"]:
    print(plusargs)')
bench_top=$(python3 -c 'import json, os; print(json.load(open(os.environ["DESIGN_JSON"]))["bench"]["top"])')
if [[ ${#runs[@]} -eq 0 || ${#sources[@]} -eq 0 ]]; then
  echo "TOGGLE FAIL $DESIGN_JSON lists ${#runs[@]} bench runs and ${#sources[@]} sources"
  exit 1
fi
for file in "$cells" "${sources[@]}"; do
  [[ -f $file ]] || { echo "TOGGLE FAIL missing $file"; exit 1; }
done

# ============================================================================
# Build
# ============================================================================

rm -rf "$work"
mkdir -p "$work/data"
verilator --binary --timing -j "$threads" --build-jobs "$threads" \
  -Wno-fatal -Wno-lint -Wno-style --coverage-toggle \
  --top-module "$bench_top" --Mdir "$work/obj" -o bench \
  "$cells" "${sources[@]}" > "$work/build.log" 2>&1 || {
  echo "TOGGLE FAIL the bench does not build, see $work/build.log"
  exit 1
}

# ============================================================================
# Runs
# ============================================================================

index=0
for run in "${runs[@]}"; do
  index=$((index + 1))
  log=$work/run_$index.log
  read -ra run_plusargs <<< "$run ${TOGGLE_PLUSARGS:-}"
  status=0
  timeout 300 "$work/obj/bench" "${run_plusargs[@]}" "${period_plusargs[@]}" \
    "+verilator+coverage+file+$work/data/run_$index.dat" > "$log" 2>&1 || status=$?
  last=$(grep -v -E '^- |^\s*$' "$log" | tail -n 1 || true)
  if [[ $status -ne 0 || $last != 'BENCH PASS' ]] || grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
    echo "TOGGLE FAIL run '$run' does not pass (exit $status), see $log"
    exit 1
  fi
  [[ -s $work/data/run_$index.dat ]] || { echo "TOGGLE FAIL run '$run' wrote no counts"; exit 1; }
done

# ============================================================================
# Tally by module
# ============================================================================

python3 tests/toggle_tally.py --runs "${#runs[@]}" --report "$work/untoggled.txt" "$work"/data/*.dat
