#!/usr/bin/env bash
# ============================================================================
# bench_100.sh : every bench run with clk_core at 10 ns
# ============================================================================
#
# Usage: tests/bench_100.sh
# BENCH_100_DIR moves the work folder, and DESIGN_JSON names another design
# description, such as a revision's.
#
# The bench judges the register handshake latency only at its rated 12.5 ns,
# so these runs leave it unjudged. The register latency test covers it at
# 10 ns.

set -euo pipefail
cd "$(dirname "$0")/.."

# Design description, design.json unless another is named
export DESIGN_JSON=${DESIGN_JSON:-design.json}

work=${BENCH_100_DIR:-build/checks/bench_100}
threads=4
cells=tests/kit_cells.sv
period_plusargs=(+period_ns=10 +sram_period_ns=10)

# ============================================================================
# Sources and runs
# ============================================================================

[[ -f $DESIGN_JSON ]] || { echo "BENCH 100 FAIL missing $DESIGN_JSON"; exit 1; }
mapfile -t sources < <(python3 -c 'import json, os
design = json.load(open(os.environ["DESIGN_JSON"]))
for path in design["files"] + design["bench"]["files"]:
    print(path)')
mapfile -t runs < <(python3 -c 'import json, os
for plusargs in json.load(open(os.environ["DESIGN_JSON"]))["bench"]["plusargs"]:
    print(plusargs)')
bench_top=$(python3 -c 'import json, os; print(json.load(open(os.environ["DESIGN_JSON"]))["bench"]["top"])')
if [[ ${#runs[@]} -eq 0 || ${#sources[@]} -eq 0 ]]; then
  echo "BENCH 100 FAIL $DESIGN_JSON lists ${#runs[@]} bench runs and ${#sources[@]} sources"
  exit 1
fi
for file in "$cells" "${sources[@]}"; do
  [[ -f $file ]] || { echo "BENCH 100 FAIL missing $file"; exit 1; }
done

# ============================================================================
# Build
# ============================================================================

rm -rf "$work"
mkdir -p "$work"
verilator --binary --timing -j "$threads" --build-jobs "$threads" \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module "$bench_top" --Mdir "$work/obj" -o bench \
  "$cells" "${sources[@]}" > "$work/build.log" 2>&1 || {
  echo "BENCH 100 FAIL the bench does not build, see $work/build.log"
  exit 1
}
[[ -x $work/obj/bench ]] || { echo "BENCH 100 FAIL no bench binary in $work/obj"; exit 1; }

# ============================================================================
# Runs
# ============================================================================

# A run passes only on a last line of BENCH PASS, ignoring the simulator's
# closing report, with no BENCH FAIL, error or failed assertion anywhere.
failed=0
judged=0
index=0
for run in "${runs[@]}"; do
  index=$((index + 1))
  name=$(tr -d '+' <<< "$run" | tr ' ' ',')
  log=$work/run_$index.log
  read -ra run_plusargs <<< "$run"
  status=0
  timeout 300 "$work/obj/bench" "${run_plusargs[@]}" "${period_plusargs[@]}" > "$log" 2>&1 || status=$?
  judged=$((judged + 1))

  if [[ $status -eq 126 || $status -eq 127 ]]; then
    echo "run $name: FAIL, did not start (exit $status), see $log"
    failed=$((failed + 1))
    continue
  fi
  last=$(grep -v -E '^- |^\s*$' "$log" | tail -n 1 || true)
  if [[ $last == 'BENCH PASS' ]] && [[ $status -eq 0 ]] \
     && ! grep -q -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$log"; then
    figure=$(grep -m 1 '^FIGURE ' "$log" || true)
    echo "run $name: pass${figure:+, $figure}"
  else
    reason=$(grep -m 1 -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$log" || true)
    echo "run $name: FAIL, exit $status, ${reason:-last line '$last'}, see $log"
    failed=$((failed + 1))
  fi
done

if [[ $judged -ne ${#runs[@]} ]]; then
  echo "BENCH 100 FAIL $judged runs judged, $DESIGN_JSON lists ${#runs[@]}"
  exit 1
fi
if [[ $failed -ne 0 ]]; then
  echo "BENCH 100 FAIL $failed of ${#runs[@]} runs at 10 ns"
  exit 1
fi
echo "BENCH 100 PASS ${#runs[@]} runs at 10 ns"
