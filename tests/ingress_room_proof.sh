#!/usr/bin/env bash
# ============================================================================
# ingress_room_proof.sh : stave ingress never pushes into a full FIFO
# ============================================================================
#
# Usage: tests/ingress_room_proof.sh [STAVE_INGRESS]
#        tests/ingress_room_proof.sh bad
# STAVE_INGRESS defaults to rtl/stave_ingress.sv. The bad mode runs the proof
# on two broken copies, and passes when both fail with a trace from reset.
# INGRESS_PROOF_DIR sets the work folder. Every step runs on one thread.

set -euo pipefail
cd "$(dirname "$0")/.."

source_file=${1:-rtl/stave_ingress.sv}
work=${INGRESS_PROOF_DIR:-build/checks/ingress_proof}
cover_depth=110
task_limit=600

# Yosys's abc hangs with a long TMPDIR.
export TMPDIR=/tmp

fail() {
  echo "INGRESS PROOF FAIL $*"
  exit 1
}

for tool in yosys yosys-abc sby yosys-smtbmc yices-smt2; do
  command -v "$tool" > /dev/null || fail "no $tool on PATH"
done

# ============================================================================
# Broken copies
# ============================================================================

# One copy pushes the waiting stave 0 whatever the FIFO level, the other
# releases the input register while the word cannot be pushed.
if [[ ${1:-} == bad ]]; then
  bad=${INGRESS_PROOF_DIR:-build/checks/ingress_proof_bad}
  rm -rf "$bad"
  mkdir -p "$bad"
  sed -E '0,/if \(!fifo_full\) begin/s//if (1'"'"'b1) begin/' rtl/stave_ingress.sv > "$bad/push.sv"
  sed -E 's/(assign pin_consume = .*) && !\(pin_match && fifo_full\);/\1;/' rtl/stave_ingress.sv > "$bad/consume.sv"
  for copy in push consume; do
    [[ $(diff rtl/stave_ingress.sv "$bad/$copy.sv" | grep -c '^>') -eq 1 ]] || fail "$bad/$copy.sv does not differ from rtl/stave_ingress.sv in one line"
  done

  echo "== waiting stave 0 pushed into a full FIFO"
  INGRESS_PROOF_DIR=$bad/push_proof tests/ingress_room_proof.sh "$bad/push.sv" | tee "$bad/push.log" || true
  grep -q '^INGRESS PROOF FAIL .*push_has_room' "$bad/push.log" \
    || fail "the copy without the room check did not fail push_has_room"

  echo "== input register released without a push"
  INGRESS_PROOF_DIR=$bad/consume_proof tests/ingress_room_proof.sh "$bad/consume.sv" | tee "$bad/consume.log" || true
  grep -q '^INGRESS PROOF FAIL .*match_pushed' "$bad/consume.log" \
    || fail "the copy that always releases the input register did not fail match_pushed"

  echo "INGRESS PROOF BAD INPUTS FAIL AS THEY MUST"
  exit 0
fi

# ============================================================================
# Inputs
# ============================================================================

[[ -f $source_file ]] || fail "missing $source_file"
grep -q '^module stave_ingress\b' "$source_file" || fail "$source_file holds no stave_ingress"

rm -rf "$work"
mkdir -p "$work"
cp "$source_file" "$work/stave_ingress.sv"
cp rtl/clock_gate.sv tests/kit_cells.sv tests/formal/ingress_room_top.sv tests/formal/ingress_room_checks.sv \
  tests/formal/ingress_room.sby "$work/"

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

# The stave inputs and in_ready are free, so the proof covers every order of
# words, every order error and every stall of the channelizer.
echo "FIFO room and input register invariants, unbounded (PDR)"
if ! run_task ingress_room; then
  failed=$(sed -nE 's/.*failed assertion .*u_room_checks\.([a-z_]+) .*/\1/p' "$work/ingress_room.log" | head -1)
  [[ -n $failed ]] && fail "$failed fails from reset, see $work/ingress_room/engine_0/trace.vcd"
  fail "the invariants are not proved, see $work/ingress_room.log"
fi

sed -e 's/^mode prove/mode cover/' -e "s/^\[options\]/[options]\ndepth $cover_depth/" -e 's/^abc pdr/smtbmc yices/' \
  "$work/ingress_room.sby" > "$work/reach.sby"
echo "reached cases, to step $cover_depth"
run_task reach || fail "a case of the checks is not reached, see $work/reach.log"

echo "INGRESS PROOF PASS $source_file never pushes into a full FIFO or loses a word it has taken"
