#!/usr/bin/env bash
# ============================================================================
# eco_trace.sh : port trace of the ECO revision against the base's
# ============================================================================
#
# Usage: tests/eco_trace.sh ECO_RTL_DIR

set -euo pipefail
cd "$(dirname "$0")/.."

rtl_dir=${1:?usage: tests/eco_trace.sh ECO_RTL_DIR}
work=build/sabha_bf_eco/trace
case_dir=tests/cases/zones

for file in "$rtl_dir/focus_sequencer.sv" "$case_dir/expected_a.txt" "$case_dir/expected_eco.txt"; do
  [[ -f $file ]] || { echo "ECO TRACE FAIL missing $file"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"

# ============================================================================
# Base revision
# ============================================================================

# The base's RTL must still give the recorded trace of every run.
status=0
PORT_TRACE_DIR=$work/base tests/port_trace.sh check > "$work/base.log" 2>&1 || status=$?
cat "$work/base.log"
if [[ $status -ne 0 ]] || ! grep -q '^PORT TRACE PASS' "$work/base.log"; then
  echo "ECO TRACE FAIL the base's trace differs from the record"
  exit 1
fi

# ============================================================================
# ECO revision
# ============================================================================

# Only the zones run holds a collision of a ping start and a zone crossing,
# so it alone may differ from the record, and every run must pass its own
# revision's bench.
status=0
PORT_TRACE_DIR=$work/eco PORT_TRACE_PLUSARGS=+revision=eco \
  tests/port_trace.sh check "$rtl_dir" > "$work/eco.log" 2>&1 || status=$?
cat "$work/eco.log"
if grep -q 'bench did not pass' "$work/eco.log"; then
  echo "ECO TRACE FAIL a bench run of the ECO revision failed"
  exit 1
fi
if [[ $status -eq 0 ]]; then
  echo "ECO TRACE FAIL the ECO revision's trace equals the base's in every run"
  exit 1
fi
runs=$(python3 -c 'import json; print(len(json.load(open("design.json"))["bench"]["plusargs"]))')
mapfile -t differing < <(sed -n 's/^PORT TRACE FAIL run \(.*\) differs from the record$/\1/p' "$work/eco.log")
matching=$(grep -c ': matches the record$' "$work/eco.log" || true)
if [[ ${#differing[@]} -ne 1 || ${differing[0]} != zones || $matching -ne $((runs - 1)) ]]; then
  echo "ECO TRACE FAIL runs that differ: ${differing[*]:-none}, runs that match: $matching of $((runs - 1))"
  exit 1
fi

# ============================================================================
# Snapshots of the zones run
# ============================================================================

python3 - "$case_dir/expected_a.txt" "$case_dir/expected_eco.txt" \
  "$work/base/check/zones.trace" "$work/eco/check/zones.trace" <<'EOF'
import sys

base_expected, eco_expected, base_trace, eco_trace = sys.argv[1:]

# Fields of a core line, counted from the word "core"
VALID, READY, DATA, LAST = 7, 8, 9, 11


def expected_words(path):
    words = []
    for line in open(path):
        if line.strip() and not line.startswith("#"):
            words.append(line.split())
    return words


def snapshots_of(words):
    snapshot = 0
    result = []
    for word in words:
        result.append(snapshot)
        if word[1] == "1":
            snapshot += 1
    return result


base_words = expected_words(base_expected)
eco_words = expected_words(eco_expected)
if len(base_words) != len(eco_words):
    sys.exit("ECO TRACE FAIL the expected files hold different numbers of words")
word_snapshot = snapshots_of(base_words)
affected = sorted({word_snapshot[index] for index, (a, b) in enumerate(zip(base_words, eco_words)) if a != b})
if not affected:
    sys.exit("ECO TRACE FAIL the expected files do not differ")

base_lines = open(base_trace).read().splitlines()
eco_lines = open(eco_trace).read().splitlines()
if len(base_lines) != len(eco_lines):
    sys.exit(f"ECO TRACE FAIL the zones traces have {len(base_lines)} and {len(eco_lines)} lines")

# The beam word on the port belongs to the snapshot of the last word sent,
# or of the word waiting to be sent.
completed = 0
last_sent_snapshot = 0
differing = set()
faults = []
for number, (base_line, eco_line) in enumerate(zip(base_lines, eco_lines), 1):
    base_fields = base_line.split()
    eco_fields = eco_line.split()
    if base_fields[0] == "core":
        valid = base_fields[VALID] == "1"
        snapshot = completed if valid else last_sent_snapshot
        if base_fields != eco_fields:
            others_equal = all(a == b for index, (a, b) in enumerate(zip(base_fields, eco_fields)) if index != DATA)
            if not others_equal:
                faults.append(f"line {number}: a field other than beam_tdata differs")
            differing.add(snapshot)
        if valid and base_fields[READY] == "1":
            last_sent_snapshot = completed
            if base_fields[LAST] == "1":
                completed += 1
    elif base_fields != eco_fields:
        faults.append(f"line {number}: the register port differs")

print(f"snapshots that the expected words change: {affected}")
print(f"snapshots whose beam words differ in the trace: {sorted(differing)}")
if faults:
    print("\n".join(faults[:10]))
    sys.exit("ECO TRACE FAIL the zones traces differ outside the beam words")
if sorted(differing) != affected:
    sys.exit("ECO TRACE FAIL the zones traces differ in other snapshots than the expected words")
print(f"ECO TRACE PASS zones differs in snapshot {', '.join(map(str, affected))} alone, every other run matches the base")
EOF
