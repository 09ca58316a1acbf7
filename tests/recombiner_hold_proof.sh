#!/usr/bin/env bash
# ============================================================================
# recombiner_hold_proof.sh : recombiner hold register never meets a new sum
# ============================================================================
#
# Usage: tests/recombiner_hold_proof.sh [RECOMBINER]
#        tests/recombiner_hold_proof.sh bad
# RECOMBINER defaults to rtl/recombiner.sv. The bad mode runs the proof on two
# broken copies, and passes when both fail with a trace from reset.
# RECOMBINER_PROOF_DIR sets the work folder. Every step runs on one thread.

set -euo pipefail
cd "$(dirname "$0")/.."

source_file=${1:-rtl/recombiner.sv}
work=${RECOMBINER_PROOF_DIR:-build/checks/recombiner_proof}
cover_depth=40
search_depth=60
task_limit=600

# Yosys's abc hangs with a long TMPDIR.
export TMPDIR=/tmp

fail() {
  echo "RECOMBINER PROOF FAIL $*"
  exit 1
}

for tool in yosys yosys-abc sby yosys-smtbmc yices-smt2; do
  command -v "$tool" > /dev/null || fail "no $tool on PATH"
done

# ============================================================================
# Broken copies
# ============================================================================

# One copy grants a third credit, the other counts a credit back on a stalled
# cycle instead of a transfer. Each lets a sum meet a full hold register.
if [[ ${1:-} == bad ]]; then
  bad=${RECOMBINER_PROOF_DIR:-build/checks/recombiner_proof_bad}
  rm -rf "$bad"
  mkdir -p "$bad"
  sed -E 's/(localparam int CREDITS = )2;/\13;/' rtl/recombiner.sv > "$bad/credits.sv"
  sed -E 's/(credits_used <= beam_tready \? )credits_accepted : credits_stalled;/\1credits_stalled : credits_accepted;/' \
    rtl/recombiner.sv > "$bad/update.sv"
  for copy in credits update; do
    [[ $(diff rtl/recombiner.sv "$bad/$copy.sv" | grep -c '^>') -eq 1 ]] || fail "$bad/$copy.sv does not differ from rtl/recombiner.sv in one line"
  done

  echo "== CREDITS = 3"
  RECOMBINER_PROOF_DIR=$bad/credits_proof tests/recombiner_hold_proof.sh "$bad/credits.sv" \
    | tee "$bad/credits.log" || true
  grep -q '^RECOMBINER PROOF FAIL a new sum meets the hold register' "$bad/credits.log" \
    || fail "the copy with CREDITS = 3 did not fail with a trace from reset"

  echo "== credit returned on a stalled cycle"
  RECOMBINER_PROOF_DIR=$bad/update_proof tests/recombiner_hold_proof.sh "$bad/update.sv" \
    | tee "$bad/update.log" || true
  grep -q '^RECOMBINER PROOF FAIL a new sum meets the hold register' "$bad/update.log" \
    || fail "the copy with the swapped credit update did not fail with a trace from reset"

  echo "RECOMBINER PROOF BAD INPUTS FAIL AS THEY MUST"
  exit 0
fi

# ============================================================================
# Inputs
# ============================================================================

[[ -f $source_file ]] || fail "missing $source_file"
grep -q '^module recombiner\b' "$source_file" || fail "$source_file holds no recombiner"

rm -rf "$work"
mkdir -p "$work"
cp "$source_file" "$work/recombiner.sv"
cp rtl/clock_gate.sv tests/kit_cells.sv tests/formal/recombiner_hold_top.sv tests/formal/recombiner_hold_checks.sv \
  tests/formal/recombiner_hold.sby "$work/"

# ============================================================================
# Runs
# ============================================================================

run_task() {
  local name=$1
  local start=$SECONDS
  (cd "$work" && timeout "$task_limit" sby -f "$name.sby" > "$name.log" 2>&1) || true
  grep -E '(summary|DONE)' "$work/$name.log" | sed -E 's/^SBY +[0-9:]+ +//' | grep -vE 'Elapsed process|did not produce' || true
  echo "$name: $((SECONDS - start)) s"
  grep -q 'DONE (PASS, rc=0)' "$work/$name.log"
}

# The clock gate is the kit cell's function from the RTL simulations, a latch
# open while clk is low and an AND. With multiclock on every register takes
# only the edges that its own clock passes, and clk itself is a free input.
echo "hold register and credit invariants, k-induction to depth $(sed -n 's/^depth //p' "$work/recombiner_hold.sby")"
if ! run_task recombiner_hold; then
  # A failed induction step need not be reachable, so the hold property alone
  # is also searched from reset, where a failure is a real input sequence.
  sed -e 's/^mode prove/mode bmc/' -e "s/^depth .*/depth $search_depth/" -e 's/^smtbmc yices/abc bmc3/' \
    -e 's/^select -assert-count 5 .*/chformal -assert -remove t:$check n:*hold_free %d\nselect -assert-count 1 t:$check r:FLAVOR=assert %i/' \
    "$work/recombiner_hold.sby" > "$work/search.sby"
  echo "searching for a sum that meets the hold register, from reset to step $search_depth"
  run_task search || true
  if grep -q 'failed assertion .*hold_free' "$work/search.log"; then
    fail "a new sum meets the hold register from reset, see $work/search/engine_0/trace.vcd"
  fi
  fail "the invariants are not proved, see $work/recombiner_hold.log"
fi

sed -e 's/^mode prove/mode cover/' -e "s/^depth .*/depth $cover_depth/" "$work/recombiner_hold.sby" > "$work/reach.sby"
echo "reached cases, to step $cover_depth"
run_task reach || fail "a case of the checks is not reached, see $work/reach.log"

echo "RECOMBINER PROOF PASS $source_file never loads the hold register while it is full"
