#!/usr/bin/env bash
# ============================================================================
# bank_activity.sh : load share of each large register bank
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

work=build/checks/bank_activity
threads=2
cells=tests/kit_cells.sv
top=tests/bank_activity_top.sv
bench_files=(tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/sabha_bf_tb.sv)

fail() {
  echo "BANK ACTIVITY FAIL $*"
  exit 1
}

# ============================================================================
# Sources
# ============================================================================

mapfile -t sources < <(python3 -c 'import json
print("\n".join(json.load(open("design.json"))["files"]))')
[[ ${#sources[@]} -gt 0 && -n ${sources[0]} ]] || fail "design.json lists no sources"
for file in "$cells" "${sources[@]}" "${bench_files[@]}" "$top"; do
  [[ -f $file ]] || fail "missing $file"
done

# Bank names as the preprocessed top spells them
mapfile -t banks < <(verilator -E -P "$top" | grep -o 'NAME = "[^"]*"' | cut -d'"' -f2)
[[ ${#banks[@]} -gt 0 ]] || fail "$top lists no banks"

# ============================================================================
# Build and run
# ============================================================================

rm -rf "$work"
mkdir -p "$work"
verilator --binary --timing -j "$threads" --build-jobs "$threads" \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module bank_activity_top --Mdir "$work/obj" -o activity \
  "$cells" "${sources[@]}" "${bench_files[@]}" "$top" \
  > "$work/build.log" 2>&1 || fail "the simulation does not build, see $work/build.log"

log=$work/workload.log
start=$EPOCHREALTIME
status=0
timeout 900 "$work/obj/activity" +test=workload +period_ns=12.5 > "$log" 2>&1 || status=$?
seconds=$(awk -v start="$start" -v end="$EPOCHREALTIME" 'BEGIN { printf "%.1f", end - start }')

[[ $status -ne 124 ]] || fail "the workload run timed out after $seconds s, see $log"
if ! grep -qx 'BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
  fail "the workload run did not pass, see $log"
fi
if grep -q '^BANK ACTIVITY FAIL' "$log"; then
  grep '^BANK ACTIVITY FAIL' "$log"
  exit 1
fi
[[ $(grep '^BANK ' "$log" | tail -n 1) == 'BANK ACTIVITY DONE' ]] || fail "no BANK ACTIVITY DONE line, see $log"

# ============================================================================
# Table
# ============================================================================

grep -E '^BANK \S+ [0-9]+ [0-9]+ [1-9][0-9]* [0-9.]+$' "$log" > "$work/banks.txt" || true
for bank in "${banks[@]}"; do
  count=$(awk -v bank="$bank" '$2 == bank' "$work/banks.txt" | wc -l)
  [[ $count -eq 1 ]] || fail "bank $bank has $count result lines with counted cycles, see $log"
done

printf '%-4s %-50s %5s %8s %8s %7s\n' "" bank bits changed cycles share
sort -k3,3nr -k2,2 "$work/banks.txt" | awk '{ printf "BANK %-50s %5d %8d %8d %7s\n", $2, $3, $4, $5, $6 }'
echo "BANK ACTIVITY PASS ${#banks[@]} banks, workload run $seconds s"
