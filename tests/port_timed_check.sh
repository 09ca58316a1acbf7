#!/usr/bin/env bash
# ============================================================================
# port_timed_check.sh : timed proofs of the register port
# ============================================================================
#
# Usage: tests/port_timed_check.sh fixed|release|mutant
# fixed is rtl/ with the register port patch. Its lemmas are proved first,
# then every claim at both grades, and every reach case must be found.
# release is release 2.1's port, and mutant is the fixed port with seed 3,
# mutant 16. Each must give a counterexample at both grades, in a search
# that takes no lemma as given. Up to four proofs run at once, each on one
# thread. PORT_TIMED_LIMIT sets each proof's time limit in seconds.

set -euo pipefail
cd "$(dirname "$0")/.."

port=${1:-}
limit=${PORT_TIMED_LIMIT:-3600}
work=build/formal

# Yosys's abc hangs with a long TMPDIR.
export TMPDIR=/tmp

fail() {
  echo "PORT TIMED FAIL $*"
  exit 1
}

case $port in
  fixed)          ;;
  release|mutant) ;;
  *)              fail "usage: tests/port_timed_check.sh fixed|release|mutant" ;;
esac

for tool in yosys yosys-abc sby timeout realpath; do
  command -v "$tool" > /dev/null || fail "no $tool on PATH"
done

# ============================================================================
# Runs
# ============================================================================

start_task() {
  local task=$1
  local folder=$work/port_timed_$task
  rm -rf "$folder" "$folder.log" "$folder.status"
  (
    status=0
    cd tests/formal
    timeout "$limit" sby -f -d "$(realpath -m "../../$folder")" port_timed_check.sby "$task" \
      > "../../$folder.log" 2>&1 || status=$?
    echo "$status" > "../../$folder.status"
  ) &
}

# A task passes its check only with the status it must have. A time-out, an
# undecided proof or an error fails.
check_task() {
  local task=$1
  local want=$2
  local folder=$work/port_timed_$task
  local status
  status=$(cat "$folder.status" 2> /dev/null || echo none)
  local seconds
  seconds=$(grep -o 'Elapsed clock time \[H:MM:SS (secs)\]: [0-9:]* ([0-9]*)' "$folder.log" \
    | grep -o '([0-9]*)' | tr -d '()' | tail -1 || true)
  local result=none
  for name in PASS FAIL UNKNOWN TIMEOUT ERROR; do
    if [[ -f $folder/$name ]]; then
      result=$name
    fi
  done
  echo "PORT TIMED $task: $result, sby status $status, ${seconds:-?} s"
  grep -h 'failed assertion' "$folder.log" | sed -e 's/^.*summary: */  /' || true
  if [[ $want == PASS && $result == PASS && $status == 0 ]]; then
    return 0
  fi
  if [[ $want == FAIL && $result == FAIL && $status == 2 ]]; then
    return 0
  fi
  echo "PORT TIMED FAIL $task ended with $result and sby status $status, where $want is required"
  return 1
}

failures=0
if [[ $port == fixed ]]; then
  for grade in 125 100; do
    start_task "fixed_quiet_$grade"
    wait
    check_task "fixed_quiet_$grade" PASS || fail "the lemmas were not proved at grade $grade"

    for claim in capture data rise fall; do
      start_task "fixed_${claim}_$grade"
    done
    wait
    for claim in capture data rise fall; do
      check_task "fixed_${claim}_$grade" PASS || failures=$((failures + 1))
    done

    # Each reach task must find its case, so the assumptions leave it open.
    for case in short repeat latest; do
      start_task "fixed_reach_${case}_$grade"
    done
    wait
    for case in short repeat latest; do
      check_task "fixed_reach_${case}_$grade" FAIL || failures=$((failures + 1))
    done
  done
else
  for grade in 125 100; do
    start_task "${port}_$grade"
  done
  wait
  for grade in 125 100; do
    check_task "${port}_$grade" FAIL || failures=$((failures + 1))
  done
fi

if [[ $failures -ne 0 ]]; then
  fail "$port: $failures runs did not end as required"
fi
if [[ $port == fixed ]]; then
  echo "PORT TIMED PASS every claim proved at both grades"
else
  echo "PORT TIMED PASS $port gives a counterexample at both grades, as it must"
fi
