#!/usr/bin/env bash
# ============================================================================
# trace_compare.sh : port traces of release 2.1 and the fixed revisions
# ============================================================================
#
# Usage: tests/trace_compare.sh RELEASE_RTL_DIR BASE_RTL_DIR ECO_RTL_DIR
#        tests/trace_compare.sh bad
# RELEASE_RTL_DIR holds release 2.1's RTL.
# The second form compares a copy of the last traces with one beam word
# changed and passes only when the comparison fails. TRACE_COMPARE_DIR
# moves the work folder.

set -euo pipefail
cd "$(dirname "$0")/.."

work=${TRACE_COMPARE_DIR:-build/checks/trace_compare}
release_record=tests/port_trace_2_1.sha256
job_reset_lines=tests/cases/trace_job_reset.txt

for file in "$release_record" "$job_reset_lines"; do
  [[ -f $file ]] || { echo "TRACE COMPARE FAIL missing $file"; exit 1; }
done

# Runs of release 2.1's record, and every run of the bench
mapfile -t release_runs < <(awk '!/^#/ && $1 != "none" { print $2 }' "$release_record")
mapfile -t all_runs < <(python3 -c 'import json
for plusarg in json.load(open("design.json"))["bench"]["plusargs"]:
    print(plusarg.removeprefix("+test="))')
if [[ ${#release_runs[@]} -eq 0 || ${#all_runs[@]} -eq 0 ]]; then
  echo "TRACE COMPARE FAIL no runs in $release_record or design.json"
  exit 1
fi

# ============================================================================
# Comparisons
# ============================================================================

# The fixed base reads 03 and the fixed ECO 04 where release 2.1's base read
# 01. Run job_reset must also differ in exactly the lines that the list
# gives, where the core reset meets the fixed acknowledge.
compare_all() {
  local release=$1 base=$2 eco=$3 status=0
  echo "== fixed base against release 2.1"
  python3 tests/trace_compare.py --reference "$release" --candidate "$base" --reference-id 01 --candidate-id 03 \
    --allow job_reset="$job_reset_lines" --show 3 "${release_runs[@]}" || status=1
  echo "== fixed ECO against release 2.1"
  python3 tests/trace_compare.py --reference "$release" --candidate "$eco" --reference-id 01 --candidate-id 04 \
    --eco --allow job_reset="$job_reset_lines" "${release_runs[@]}" || status=1
  echo "== fixed ECO against the fixed base"
  python3 tests/trace_compare.py --reference "$base" --candidate "$eco" --reference-id 03 --candidate-id 04 \
    --eco "${all_runs[@]}" || status=1
  return $status
}

# ============================================================================
# Bad input
# ============================================================================

if [[ ${1:-} == bad ]]; then
  for folder in release_2_1 base eco; do
    [[ -d $work/$folder/check ]] || { echo "TRACE COMPARE FAIL no traces in $work/$folder, run make trace-compare first"; exit 1; }
  done

  # One beam word of the workload run's fixed base gets its lowest bit flipped.
  rm -rf "$work/bad"
  mkdir -p "$work/bad"
  cp "$work"/base/check/*.trace "$work/bad/"
  python3 - "$work/bad/workload.trace" <<'EOF'
import sys
path = sys.argv[1]
lines = open(path).read().splitlines()
for number, line in enumerate(lines):
    fields = line.split()
    if fields[0] == "core" and fields[7] == "1" and fields[8] == "1":
        fields[9] = f"{int(fields[9], 16) ^ 1:08x}"
        lines[number] = " ".join(fields)
        print(f"bad copy: beam_tdata changed on line {number + 1} of {path}")
        break
else:
    sys.exit("TRACE COMPARE FAIL the workload trace holds no beam transfer")
open(path, "w").write("\n".join(lines) + "\n")
EOF
  if compare_all "$work/release_2_1/check" "$work/bad" "$work/eco/check" > "$work/bad.log" 2>&1; then
    cat "$work/bad.log"
    echo "TRACE COMPARE FAIL the copy with one more difference passed"
    exit 1
  fi
  grep -E '^== |^run workload: differs|^  line|^TRACE COMPARE' "$work/bad.log"
  if [[ $(grep -c '^run workload: differs beyond' "$work/bad.log") -ne 2 ]] \
     || [[ $(grep -c '^run .*: differs' "$work/bad.log") -ne 2 ]]; then
    echo "TRACE COMPARE FAIL the copy fails, but not only in the workload run against both other revisions"
    exit 1
  fi
  echo "TRACE COMPARE BAD PASS the copy with one more difference fails"
  exit 0
fi

# ============================================================================
# Traces
# ============================================================================

usage="usage: tests/trace_compare.sh RELEASE_RTL_DIR BASE_RTL_DIR ECO_RTL_DIR"
release_dir=${1:?$usage}
base_dir=${2:?$usage}
eco_dir=${3:?$usage}
mkdir -p "$work"

# Release 2.1's RTL must still give its own record.
status=0
PORT_TRACE_DIR=$work/release_2_1 PORT_TRACE_RECORD=$release_record PORT_TRACE_PLUSARGS=+revision=2.1 \
  tests/port_trace.sh check "$release_dir" > "$work/release_2_1.log" 2>&1 || status=$?
cat "$work/release_2_1.log"
if [[ $status -ne 0 ]] || ! grep -q '^PORT TRACE PASS' "$work/release_2_1.log"; then
  echo "TRACE COMPARE FAIL release 2.1's RTL no longer gives its record"
  exit 1
fi

for revision in base eco; do
  rtl=$base_dir
  [[ $revision == eco ]] && rtl=$eco_dir
  status=0
  PORT_TRACE_DIR=$work/$revision PORT_TRACE_PLUSARGS=+revision=$revision \
    tests/port_trace.sh traces "$rtl" > "$work/$revision.log" 2>&1 || status=$?
  cat "$work/$revision.log"
  if [[ $status -ne 0 ]] || ! grep -q '^PORT TRACE DONE' "$work/$revision.log"; then
    echo "TRACE COMPARE FAIL the fixed $revision's traces are incomplete"
    exit 1
  fi
done

if ! compare_all "$work/release_2_1/check" "$work/base/check" "$work/eco/check"; then
  echo "TRACE COMPARE FAIL"
  exit 1
fi
echo "TRACE COMPARE PASS release 2.1 reproduced, and both fixed revisions differ from it only as listed"
