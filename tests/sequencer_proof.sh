#!/usr/bin/env bash
# ============================================================================
# sequencer_proof.sh : focus sequencer proved equal to release 1.3's
# ============================================================================
#
# Usage: tests/sequencer_proof.sh [REVISED [REFERENCE]]
#        tests/sequencer_proof.sh bad
# REVISED defaults to rtl/focus_sequencer.sv, and REFERENCE, a file or
# REVISION:PATH, to release 1.3's bf1e75a:rtl/focus_sequencer.sv. The bad
# mode runs the proof on two broken copies, and passes when both fail.
# SEQUENCER_LANES sets the lane count (3) and SEQUENCER_PROOF_DIR the work
# folder. Every step runs on one thread.

set -euo pipefail
cd "$(dirname "$0")/.."

revised_source=${1:-rtl/focus_sequencer.sv}
reference_source=${2:-bf1e75a:rtl/focus_sequencer.sv}
lanes=${SEQUENCER_LANES:-3}
work=${SEQUENCER_PROOF_DIR:-build/checks/sequencer_proof}
relation_depth=12
port_depth=2
cover_depth=20
search_depth=24
task_limit=600

# Yosys's abc hangs with a long TMPDIR.
export TMPDIR=/tmp

fail() {
  echo "SEQUENCER PROOF FAIL $*"
  exit 1
}

for tool in yosys sby yosys-smtbmc z3 perl; do
  command -v "$tool" > /dev/null || fail "no $tool on PATH"
done

# ============================================================================
# Broken copies
# ============================================================================

# One copy updates an added register wrongly, the other changes a constant of
# the reference. The proof must fail on each.
if [[ ${1:-} == bad ]]; then
  bad=${SEQUENCER_PROOF_DIR:-build/checks/sequencer_proof_bad}
  rm -rf "$bad"
  mkdir -p "$bad"
  sed -E "s/(zone_above +<= zone \+ 4'd)1;/\12;/" rtl/focus_sequencer.sv > "$bad/revised.sv"
  git show bf1e75a:rtl/focus_sequencer.sv > "$bad/reference_rtl.sv"
  sed -E 's/\(product << 6\)/(product << 5)/' "$bad/reference_rtl.sv" > "$bad/reference.sv"
  for pair in "rtl/focus_sequencer.sv $bad/revised.sv" "$bad/reference_rtl.sv $bad/reference.sv"; do
    read -r original copy <<< "$pair"
    [[ $(diff "$original" "$copy" | grep -c '^>') -eq 1 ]] || fail "$copy does not differ from $original in one line"
  done

  # Each must fail for its own reason, not for a missing tool or file.
  echo "== added register zone_above updated to zone + 2"
  SEQUENCER_PROOF_DIR=$bad/register tests/sequencer_proof.sh "$bad/revised.sv" \
    | tee "$bad/register.log" || true
  grep -q 'failed assertion .*revised\.sv' "$bad/register.log" \
    && grep -q '^SEQUENCER PROOF FAIL the relations' "$bad/register.log" \
    || fail "the copy with a wrong zone_above did not fail on its relations"

  echo "== reference with gk_times_961 formed from product << 5"
  SEQUENCER_PROOF_DIR=$bad/constant tests/sequencer_proof.sh rtl/focus_sequencer.sv "$bad/reference.sv" \
    | tee "$bad/constant.log" || true
  grep -q 'failed assertion sequencer_miter\.port_' "$bad/constant.log" \
    && grep -q '^SEQUENCER PROOF FAIL the ports' "$bad/constant.log" \
    || fail "the reference with a changed constant did not fail with a port difference"

  echo "SEQUENCER PROOF BAD INPUTS FAIL AS THEY MUST"
  exit 0
fi

# ============================================================================
# Inputs
# ============================================================================

rm -rf "$work"
mkdir -p "$work"

if [[ -f $reference_source ]]; then
  cp "$reference_source" "$work/reference_rtl.sv"
elif [[ $reference_source == *:* ]]; then
  git show "$reference_source" > "$work/reference_rtl.sv" 2> /dev/null || fail "git has no $reference_source"
else
  fail "missing $reference_source"
fi
[[ -f $revised_source ]] || fail "missing $revised_source"

# The reference gets a name of its own, so that both fit in one design.
sed -E 's/^module focus_sequencer\b/module focus_sequencer_reference/' "$work/reference_rtl.sv" > "$work/reference.sv"
grep -q '^module focus_sequencer_reference\b' "$work/reference.sv" || fail "$reference_source holds no focus_sequencer"

# The RTL's concurrent assertions are rewritten as immediate ones, since the
# open reader takes no SVA. In a two-state proof nothing is unknown, so
# $isunknown in a disable condition is 0. The relations are asserted when the
# sequencer is proved alone and assumed beside the reference.
relations() {
  perl -0777 -e '
    my ($kind, $file) = @ARGV;
    open(my $in, "<", $file) or die "cannot read $file\n";
    local $/;
    my $text = <$in>;
    my $declared = () = $text =~ /^\s*property\s+\w+\s*;/mg;
    my $rewritten = 0;
    $text =~ s{^([ \t]*)property\s+(\w+)\s*;\s*\@\(posedge\s+clk\)\s*disable\s+iff\s*\((.*?)\)\s*\n(.*?);\s*endproperty\s*\n\s*assert\s+property\s*\(\2\)\s*\n?\s*else\s+\$error\([^;]*\);}{
      my ($indent, $name, $guard, $body) = ($1, $2, $3, $4);
      $rewritten++;
      $guard =~ s{\$isunknown(\((?:[^()]++|(?1))*\))}{1\x27b0}g;
      $body =~ s/\|->/->/g;
      $body =~ s/\s+/ /g;
      $body =~ s/^ //;
      "${indent}always_comb begin : $name\n${indent}  if (!($guard)) begin\n${indent}    $kind ($body);\n${indent}  end\n${indent}end"
    }gmse;
    die "$file declares $declared properties and $rewritten were rewritten\n"
      if $declared == 0 || $declared != $rewritten || $text =~ /\bproperty\b/;
    print $text;
  ' "$1" "$2"
}

relations assert "$revised_source" > "$work/revised_asserted.sv" || fail "the relations of $revised_source could not be read"
relations assume "$revised_source" > "$work/revised_assumed.sv" || fail "the relations of $revised_source could not be read"
relation_count=$(grep -c '^ *assert (' "$work/revised_asserted.sv" || true)
echo "relations in $revised_source: $relation_count"

cp tests/sequencer_relations_top.sv tests/sequencer_miter.sv "$work/"
port_asserts=$(grep -cE '^ *port_\w+ *: assert' tests/sequencer_miter.sv || true)
register_asserts=$(grep -cE '^ *register_\w+ *: assert' tests/sequencer_miter.sv || true)
covers=$(grep -cE '^ *reach_\w+ *: cover' tests/sequencer_miter.sv || true)

# ============================================================================
# Proof tasks
# ============================================================================

# Each task names its mode, depth, top, the number of checks of each kind
# that its model must hold, so that a check the reader drops fails, and its
# files, each as NAME or NAME:SOURCE.
write_task() {
  local name=$1 mode=$2 depth=$3 top=$4 asserts=$5 assumes=$6 cover_count=$7
  shift 7
  local file names=() entries=()
  for file in "$@"; do
    names+=("${file%%:*}")
    entries+=("${file%%:*} ${file#*:}")
  done
  {
    echo "[options]"
    echo "mode $mode"
    echo "depth $depth"
    echo ""
    echo "[engines]"
    echo "smtbmc z3"
    echo ""
    echo "[script]"
    echo "read_slang -G LANES=$lanes --top $top ${names[*]}"
    echo "prep -top $top"
    echo "select -assert-count $asserts t:\$check r:FLAVOR=assert %i"
    echo "select -assert-count $assumes t:\$check r:FLAVOR=assume %i"
    echo "select -assert-count $cover_count t:\$check r:FLAVOR=cover %i"
    echo ""
    echo "[files]"
    printf '%s\n' "${entries[@]}"
  } > "$work/$name.sby"
}

run_task() {
  local name=$1
  local start=$SECONDS
  (cd "$work" && timeout "$task_limit" sby -f "$name.sby" > "$name.log" 2>&1) || true
  grep -E '(summary|DONE)' "$work/$name.log" | sed -E 's/^SBY +[0-9:]+ +//' | grep -vE 'Elapsed process|did not produce' || true
  echo "$name: $((SECONDS - start)) s"
  grep -q 'DONE (PASS, rc=0)' "$work/$name.log"
}

# Relations of the added registers, on the sequencer alone
write_task relations prove $relation_depth sequencer_relations_top "$relation_count" 1 0 \
  revised.sv:revised_asserted.sv sequencer_relations_top.sv

# Ports and shared registers, with the relations assumed
power_up_assumes=$(grep -cE '^ *assume \(reference\.' tests/sequencer_miter.sv || true)
write_task ports prove $port_depth sequencer_miter "$((port_asserts + register_asserts))" \
  "$((1 + power_up_assumes + relation_count))" "$covers" \
  reference.sv revised.sv:revised_assumed.sv sequencer_miter.sv

# ============================================================================
# Runs
# ============================================================================

echo "relations, k-induction to depth $relation_depth"
run_task relations || fail "the relations of the added registers are not proved, see $work/relations.log"

echo "ports, k-induction to depth $port_depth with the relations assumed"
if ! run_task ports; then
  # A failed induction step need not be a real difference, so the ports are
  # also searched from reset to show one if there is one.
  sed -e "s/^mode prove/mode bmc/" -e "s/^depth .*/depth $search_depth/" \
    -e "s/^smtbmc z3/smtbmc --keep-going z3/" "$work/ports.sby" > "$work/search.sby"
  echo "searching for a difference from reset to depth $search_depth"
  run_task search || true
  grep -E 'failed assertion sequencer_miter\.port_' "$work/search.log" | sed -E 's/^SBY +[0-9:]+ +//' | head -n 4 || true
  fail "the ports are not proved equal, see $work/ports.log"
fi

sed -e "s/^mode prove/mode cover/" -e "s/^depth .*/depth $cover_depth/" "$work/ports.sby" > "$work/reach.sby"
echo "reached cases, to depth $cover_depth"
run_task reach || fail "a case of the miter is not reached, see $work/reach.log"

echo "SEQUENCER PROOF PASS $revised_source equals $reference_source at every port from reset, LANES=$lanes"
