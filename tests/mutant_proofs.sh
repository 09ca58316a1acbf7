#!/usr/bin/env bash
# ============================================================================
# mutant_proofs.sh : proofs that listed mutants change no output
# ============================================================================
#
# Usage: tests/mutant_proofs.sh [LIST]
# Each line of LIST (tests/cases/mutant_proofs.txt) names a mutant, its top,
# the RTL file that it changes and the parameters of the top. The sed script
# mutants/NAME.sed beside LIST makes the mutated copy under build/, and the
# copy is proved equal to the RTL from a core reset.

set -euo pipefail
cd "$(dirname "$0")/.."

list=${1:-tests/cases/mutant_proofs.txt}
work=${MUTANT_PROOFS_DIR:-build/checks/mutant_proofs}
[[ -f $list ]] || { echo "MUTANT PROOFS FAIL missing $list"; exit 1; }

rtl_files=(rtl/*.sv)
failed=0
count=0

while read -r name top file parameters; do
  [[ -z $name || $name == \#* ]] && continue
  count=$((count + 1))
  script=$(dirname "$list")/mutants/$name.sed
  folder=$work/$name

  # Mutated copy
  if [[ ! -f $script || ! -f $file ]]; then
    echo "PROOF FAIL $name: missing $script or $file"
    failed=1
    continue
  fi
  rm -rf "$folder"
  mkdir -p "$folder/rtl"
  sed -f "$script" "$file" > "$folder/rtl/$(basename "$file")"
  if cmp -s "$file" "$folder/rtl/$(basename "$file")"; then
    echo "PROOF FAIL $name: $script changes nothing in $file"
    failed=1
    continue
  fi

  changed_files=()
  for source in "${rtl_files[@]}"; do
    if [[ $source == "$file" ]]; then
      changed_files+=("$folder/rtl/$(basename "$file")")
    else
      changed_files+=("$source")
    fi
  done

  options=()
  if [[ $parameters != - ]]; then
    for assignment in ${parameters//,/ }; do
      options+=(-G "$assignment")
    done
  fi

  # Proof from reset
  if tools/equiv_mutant.sh "${options[@]}" "$top" "$folder/proof" \
       "${rtl_files[@]}" -- "${changed_files[@]}" > "$folder/proof.log" 2>&1; then
    echo "PROOF PASS $name: $(grep -h '^EQUIV PASS' "$folder/proof.log")"
  else
    tail -n 3 "$folder/proof.log"
    echo "PROOF FAIL $name: see $folder/proof.log"
    failed=1
  fi
done < "$list"

if [[ $count -eq 0 ]]; then
  echo "MUTANT PROOFS FAIL $list lists no mutant"
  exit 1
fi
if [[ $failed -ne 0 ]]; then
  echo "MUTANT PROOFS FAIL"
  exit 1
fi
echo "MUTANT PROOFS PASS $count"
