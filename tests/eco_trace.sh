#!/usr/bin/env bash
# ============================================================================
# eco_trace.sh : port trace of the ECO revision against the base's
# ============================================================================
#
# Usage: tests/eco_trace.sh BASE_RTL_DIR ECO_RTL_DIR

set -euo pipefail
cd "$(dirname "$0")/.."

base_dir=${1:?usage: tests/eco_trace.sh BASE_RTL_DIR ECO_RTL_DIR}
rtl_dir=${2:?usage: tests/eco_trace.sh BASE_RTL_DIR ECO_RTL_DIR}
work=build/sabha_bf_eco/trace
base_record=tests/port_trace.sha256
eco_record=tests/eco_trace.sha256

for file in "$base_dir/register_port.sv" "$rtl_dir/focus_sequencer.sv" "$base_record" "$eco_record"; do
  [[ -f $file ]] || { echo "ECO TRACE FAIL missing $file"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"

# ============================================================================
# Both revisions against their records
# ============================================================================

status=0
PORT_TRACE_DIR=$work/base PORT_TRACE_PLUSARGS=+revision=base \
  tests/port_trace.sh check "$base_dir" > "$work/base.log" 2>&1 || status=$?
cat "$work/base.log"
if [[ $status -ne 0 ]] || ! grep -q '^PORT TRACE PASS' "$work/base.log"; then
  echo "ECO TRACE FAIL the base's trace differs from its record"
  exit 1
fi

status=0
PORT_TRACE_DIR=$work/eco PORT_TRACE_PLUSARGS=+revision=eco PORT_TRACE_RECORD=$eco_record \
  tests/port_trace.sh check "$rtl_dir" > "$work/eco.log" 2>&1 || status=$?
cat "$work/eco.log"
if [[ $status -ne 0 ]] || ! grep -q '^PORT TRACE PASS' "$work/eco.log"; then
  echo "ECO TRACE FAIL the ECO revision's trace differs from its record"
  exit 1
fi

# ============================================================================
# Comparison of every run
# ============================================================================

# The ECO revision reads 04 instead of 03 in bits 7:0 of ID, which every run
# reads, and its beam words differ only where the cases' expected words of
# the two revisions do, where a ping meets a zone crossing. A run that either
# record leaves out is left out here too.
mapfile -t left_out < <(awk '!/^#/ && $1 == "none" { print $2 }' "$base_record" "$eco_record" | sort -u)
mapfile -t runs < <(python3 -c 'import json, sys
for plusarg in json.load(open("design.json"))["bench"]["plusargs"]:
    run = plusarg.removeprefix("+test=")
    if run not in sys.argv[1:]:
        print(run)' "${left_out[@]}")
[[ ${#runs[@]} -gt 0 ]] || { echo "ECO TRACE FAIL design.json lists no bench runs"; exit 1; }
for run in "${left_out[@]}"; do
  echo "run $run: left out, as a record leaves it out"
done

if ! python3 tests/trace_compare.py --reference "$work/base/check" --candidate "$work/eco/check" \
     --reference-id 03 --candidate-id 04 --eco "${runs[@]}"; then
  echo "ECO TRACE FAIL the ECO revision's traces differ beyond the ID reads and the ECO's snapshots"
  exit 1
fi
echo "ECO TRACE PASS ${#runs[@]} runs"
