#!/usr/bin/env bash
# ============================================================================
# gate_enable_probe.sh : clock gate enable mutants under the bench
# ============================================================================
#
# Usage: tests/gate_enable_probe.sh [RTL_DIR]
# GATE_PROBE_DIR moves the work folder, GATE_PROBE_THREADS sets the threads
# (6 by default), and GATE_PROBE_PROOF_SECONDS bounds every proof in place of
# each term's own bound.
#
# Each mutant is chosen at run time by +gate_mutant=N in one build of a copy
# of the RTL, in which every enable term is rewritten as a select on that
# number. With no number the copy is the RTL as written.

set -euo pipefail
cd "$(dirname "$0")/.."

rtl_dir=${1:-rtl}
work=${GATE_PROBE_DIR:-build/checks/gate_enable_probe}
threads=${GATE_PROBE_THREADS:-6}
first_form=e300c090dbc833ca19fad1a93160d1a21f9e9000
helper=tests/gate_enable_mutants.py
begin=$(date +%s)

# ============================================================================
# Sources
# ============================================================================

for file in design.json "$helper" tests/kit_cells.sv tests/gate_enable_arm.sv tests/lane_gate_idle.sv tools/equiv_reset.sh \
    tests/formal/lane_clock_check.sby tests/formal/lane_clock_check.sv tests/formal/sram_gate_models.sv; do
  [[ -f $file ]] || { echo "GATE PROBE FAIL missing $file"; exit 1; }
done
mapfile -t rtl_names < <(python3 -c 'import json, os
for path in json.load(open("design.json"))["files"]:
    print(os.path.basename(path))')
mapfile -t bench_files < <(python3 -c 'import json
for path in json.load(open("design.json"))["bench"]["files"]:
    print(path)')
bench_top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
if [[ ${#rtl_names[@]} -eq 0 || ${#bench_files[@]} -eq 0 ]]; then
  echo "GATE PROBE FAIL design.json lists ${#rtl_names[@]} RTL files and ${#bench_files[@]} bench files"
  exit 1
fi
for name in "${rtl_names[@]}"; do
  [[ -f $rtl_dir/$name ]] || { echo "GATE PROBE FAIL missing $rtl_dir/$name"; exit 1; }
done

# ============================================================================
# Copies with mutants
# ============================================================================

rm -rf "$work"
mkdir -p "$work/release" "$work/first/original"

python3 "$helper" write --form release --rtl "$rtl_dir" --out "$work/release/rtl" \
  --table "$work/release/mutants.tsv"

# The first form of the enables is taken from its commit.
for name in "${rtl_names[@]}"; do
  git show "$first_form:rtl/$name" > "$work/first/original/$name" 2> /dev/null || {
    echo "GATE PROBE FAIL git has no rtl/$name at $first_form"; exit 1; }
done
python3 "$helper" write --form first --rtl "$work/first/original" --out "$work/first/rtl" \
  --table "$work/first/mutants.tsv"

# ============================================================================
# Builds
# ============================================================================

# As sign-off builds the bench, with the RTL's assertions on and every
# variable given its start value at run time. The lane gates' idle check is
# bound in as well, because a lane gate held open changes no port.
build() {
  local form=$1
  local sources=()
  for name in "${rtl_names[@]}"; do
    sources+=("$work/$form/rtl/$name")
  done
  verilator --binary --timing --assert --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
    --x-initial unique --x-assign unique \
    -j $((threads / 2)) --build-jobs $((threads / 2)) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module "$bench_top" --Mdir "$work/$form/obj" -o bench \
    tests/kit_cells.sv "${sources[@]}" "${bench_files[@]}" tests/gate_enable_arm.sv tests/lane_gate_idle.sv \
    > "$work/$form/build.log" 2>&1
}

build release & release_build=$!
build first & first_build=$!
for form in release first; do
  pid_name=${form}_build
  wait "${!pid_name}" || { echo "GATE PROBE FAIL the $form form does not build, see $work/$form/build.log"; exit 1; }
  [[ -x $work/$form/obj/bench ]] || { echo "GATE PROBE FAIL no bench binary for the $form form"; exit 1; }
done
echo "built both forms in $(($(date +%s) - begin)) s"

# ============================================================================
# Runs and proofs
# ============================================================================

# Both forms run side by side on half the threads each, and each prints its
# table when it is done.
probe() {
  local form=$1 original=$2 plusargs=${3:-}
  python3 "$helper" run --form "$form" --rtl "$original" --binary "$work/$form/obj/bench" \
    ${plusargs:+--plusargs "$plusargs"} \
    --period-ns "$period" --threads $((threads / 2)) --work "$work/$form/runs" \
    --report "$work/$form/report.json" ${GATE_PROBE_PROOF_SECONDS:+--proof-seconds "$GATE_PROBE_PROOF_SECONDS"} \
    > "$work/$form/probe.log" 2>&1
}

probe release "$rtl_dir" & release_probe=$!
# The first form is its commit's RTL whole, whose ID reads release 2.1's
# base value.
probe first "$work/first/original" +revision=2.1 & first_probe=$!
status=0
for form in release first; do
  pid_name=${form}_probe
  wait "${!pid_name}" || status=1
  cat "$work/$form/probe.log"
done

seconds=$(($(date +%s) - begin))
total=$(python3 -c 'import json, sys
reports = [json.load(open(path)) for path in sys.argv[1:]]
counts = [report["counts"] for report in reports]
left_out = " ".join(sorted({run for report in reports for run in report["left_out"]}))
print(", ".join(f"{sum(count[key] for count in counts)} {key}" for key in ("caught", "proved", "failed"))
      + (f"; left out {left_out}" if left_out else ""))' \
  "$work/release/report.json" "$work/first/report.json" 2> /dev/null) || total="no count"
if [[ $status -ne 0 ]]; then
  echo "GATE PROBE FAIL a mutant is neither caught nor proved to change no port, or a run could not be judged ($total; $seconds s)"
  exit 1
fi
echo "GATE PROBE PASS every enable mutant is caught or proved to change no port ($total; $seconds s)"
