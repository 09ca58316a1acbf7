#!/usr/bin/env bash
# ============================================================================
# base_hashes.sh : routed base against release 2.1's
# ============================================================================
#
# Usage: tests/base_hashes.sh BUILD           compare with tests/base_hashes.sha256
#        tests/base_hashes.sh BUILD record    write that file again
#
# Both revisions are made in metal from the base that rtl/ builds, so its
# synthesized netlist, routed DEF and final netlist must stay release 2.1's.

set -euo pipefail
cd "$(dirname "$0")/.."

build=${1:?usage: tests/base_hashes.sh BUILD [record]}
record=tests/base_hashes.sha256
products=(synth/sabha_bf.v 6_final.def 6_final.v)

for product in "${products[@]}"; do
  [[ -s $build/$product ]] || { echo "BASE HASHES FAIL missing $build/$product"; exit 1; }
done

# ============================================================================
# Record
# ============================================================================

if [[ ${2:-} == record ]]; then
  {
    echo "# Release 2.1's base products, written by tests/base_hashes.sh record"
    for product in "${products[@]}"; do
      echo "$(sha256sum < "$build/$product" | cut -d ' ' -f 1)  $product"
    done
  } > "$record"
  echo "BASE HASHES recorded ${#products[@]} products in $record"
  exit 0
fi

# ============================================================================
# Compare
# ============================================================================

[[ -f $record ]] || { echo "BASE HASHES FAIL missing $record"; exit 1; }
failed=0
for product in "${products[@]}"; do
  expected=$(awk -v name="$product" '$2 == name { print $1 }' "$record")
  actual=$(sha256sum < "$build/$product" | cut -d ' ' -f 1)
  if [[ -z $expected ]]; then
    echo "$product: FAIL, not in $record"
    failed=$((failed + 1))
  elif [[ $actual != "$expected" ]]; then
    echo "$product: FAIL, $actual differs from release 2.1's $expected"
    failed=$((failed + 1))
  else
    echo "$product: release 2.1's"
  fi
done
if [[ $failed -ne 0 ]]; then
  echo "BASE HASHES FAIL $failed of ${#products[@]} products differ from release 2.1's"
  exit 1
fi
echo "BASE HASHES PASS ${#products[@]} products are release 2.1's"
