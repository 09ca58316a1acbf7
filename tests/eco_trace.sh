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

# Every run must pass its own revision's bench. Its trace differs from the
# record, so only the simulation's own faults count here.
# A run that the record leaves out, with the digest "none", is left out here
# too.
mapfile -t left_out < <(awk '!/^#/ && $1 == "none" { print $2 }' tests/port_trace.sha256)
PORT_TRACE_DIR=$work/eco PORT_TRACE_PLUSARGS=+revision=eco \
  tests/port_trace.sh check "$rtl_dir" > "$work/eco.log" 2>&1 || true
cat "$work/eco.log"
for run in "${left_out[@]}"; do
  echo "run $run: left out, as the base's record leaves it out"
done
if grep 'bench did not pass' "$work/eco.log" | grep -qvF -f <(printf 'run %s: \n' "${left_out[@]}" | grep -v '^run : $'); then
  echo "ECO TRACE FAIL a bench run of the ECO revision failed"
  exit 1
fi
if grep '^PORT TRACE FAIL' "$work/eco.log" | grep -qv 'differs from the record$'; then
  echo "ECO TRACE FAIL the ECO revision's traces are incomplete"
  exit 1
fi

# ============================================================================
# Comparison of every run
# ============================================================================

# The ECO revision reads 02 instead of 01 in bits 7:0 of ID, which every run
# reads, and only the zones run holds a collision of a ping start and a zone
# crossing. Nothing else may differ.
mapfile -t runs < <(python3 -c 'import json, sys
for plusarg in json.load(open("design.json"))["bench"]["plusargs"]:
    run = plusarg.removeprefix("+test=")
    if run not in sys.argv[1:]:
        print(run)' "${left_out[@]}")
[[ ${#runs[@]} -gt 0 ]] || { echo "ECO TRACE FAIL design.json lists no bench runs"; exit 1; }

python3 - "$case_dir" "$work/base/check" "$work/eco/check" "${runs[@]}" <<'EOF'
import os
import sys

case_dir, base_dir, eco_dir = sys.argv[1:4]
runs = sys.argv[4:]

# Fields of a core line, counted from the word "core"
VALID, READY, DATA, LAST = 7, 8, 9, 11

# Fields of a register line, counted from the word "reg"
WRITE, ADDRESS, ACK, READ_DATA = 4, 5, 7, 8

ID_ADDRESS = 0x0000
BASE_REVISION = 0x01
ECO_REVISION = 0x02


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


def hex_value(text):
    try:
        return int(text, 16)
    except ValueError:
        return None


def id_fault(base_word, eco_word):
    base_value = hex_value(base_word)
    eco_value = hex_value(eco_word)
    if base_value is None or base_value & 0xFF != BASE_REVISION:
        return f"an ID read gives {base_word} in the base, whose bits 7:0 must be {BASE_REVISION:02x}"
    expected = f"{base_value & ~0xFF | ECO_REVISION:08x}"
    if eco_value is None or eco_word != expected:
        return f"an ID read gives {eco_word} in the ECO revision, expected {expected}"
    return None


# Zones run: snapshots whose expected words change
base_words = expected_words(os.path.join(case_dir, "expected_a.txt"))
eco_words = expected_words(os.path.join(case_dir, "expected_eco.txt"))
if len(base_words) != len(eco_words):
    sys.exit("ECO TRACE FAIL the expected files hold different numbers of words")
word_snapshot = snapshots_of(base_words)
affected = sorted({word_snapshot[index] for index, (a, b) in enumerate(zip(base_words, eco_words)) if a != b})
if not affected:
    sys.exit("ECO TRACE FAIL the expected files do not differ")
print(f"snapshots that the expected words change: {affected}")


def compare(run):
    base_path = os.path.join(base_dir, f"{run}.trace")
    eco_path = os.path.join(eco_dir, f"{run}.trace")
    for path in (base_path, eco_path):
        if not os.path.isfile(path):
            return [f"no trace {path}"], set(), 0
    base_lines = open(base_path).read().splitlines()
    eco_lines = open(eco_path).read().splitlines()
    if len(base_lines) != len(eco_lines):
        return [f"the traces have {len(base_lines)} and {len(eco_lines)} lines"], set(), 0

    # The beam word on the port belongs to the snapshot of the last word sent,
    # or of the word waiting to be sent.
    completed = 0
    last_sent_snapshot = 0
    differing = set()
    faults = []

    # reg_rdata loads only where reg_ack rises. After a read it holds the word
    # of the address on the port. A write reloads the core's last read word,
    # which keeps the word's address unless the value changes.
    ack_before = "0"
    rdata_before = None
    source = None
    source_reported = False
    id_reads = 0

    for number, (base_line, eco_line) in enumerate(zip(base_lines, eco_lines), 1):
        base_fields = base_line.split()
        eco_fields = eco_line.split()
        kind = base_fields[0] if base_fields else ""
        if kind == "core" and len(base_fields) == 16 and len(eco_fields) == 16 and eco_fields[0] == kind:
            valid = base_fields[VALID] == "1"
            snapshot = completed if valid else last_sent_snapshot
            if base_fields != eco_fields:
                others_equal = all(a == b for index, (a, b) in enumerate(zip(base_fields, eco_fields)) if index != DATA)
                if run == "zones" and others_equal:
                    differing.add(snapshot)
                else:
                    faults.append(f"line {number}: the core ports differ")
            if valid and base_fields[READY] == "1":
                last_sent_snapshot = completed
                if base_fields[LAST] == "1":
                    completed += 1
        elif kind == "reg" and len(base_fields) == 9 and len(eco_fields) == 9 and eco_fields[0] == kind:
            if base_fields[ACK] == "1" and ack_before != "1":
                if base_fields[WRITE] == "0":
                    source = hex_value(base_fields[ADDRESS])
                    source_reported = False
                    if source == ID_ADDRESS:
                        id_reads += 1
                elif base_fields[READ_DATA] != rdata_before:
                    source = None
            ack_before = base_fields[ACK]
            rdata_before = base_fields[READ_DATA]
            if any(a != b for index, (a, b) in enumerate(zip(base_fields, eco_fields)) if index != READ_DATA):
                faults.append(f"line {number}: the register port differs")
            elif source == ID_ADDRESS:
                fault = id_fault(base_fields[READ_DATA], eco_fields[READ_DATA])
                if fault and not source_reported:
                    faults.append(f"line {number}: {fault}")
                    source_reported = True
            elif base_fields[READ_DATA] != eco_fields[READ_DATA]:
                faults.append(f"line {number}: reg_rdata differs outside an ID read")
        else:
            faults.append(f"line {number}: unreadable or out of step")
    return faults, differing, id_reads


failed = False
id_total = 0
for run in runs:
    faults, differing, id_reads = compare(run)
    id_total += id_reads
    if run == "zones" and not faults and sorted(differing) != affected:
        faults.append(f"beam words differ in snapshots {sorted(differing)}, not in {affected}")
    if faults:
        failed = True
        print(f"run {run}: differs beyond the ECO")
        print("\n".join(f"  {fault}" for fault in faults[:10]))
    elif differing:
        print(f"run {run}: {id_reads} ID reads and the beam words of snapshot "
              f"{', '.join(map(str, sorted(differing)))} differ")
    else:
        print(f"run {run}: {id_reads} ID reads differ")
if failed:
    sys.exit("ECO TRACE FAIL the ECO revision's traces differ beyond the ID reads and the zones run's snapshots")
if id_total == 0:
    sys.exit("ECO TRACE FAIL no run read ID")
print(f"ECO TRACE PASS every run differs only in bits 7:0 of its {id_total} ID reads, "
      f"and zones also in snapshot {', '.join(map(str, affected))}")
EOF
