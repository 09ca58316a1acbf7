#!/usr/bin/env bash
# ============================================================================
# equiv_module.sh : equivalence of one module against an earlier RTL
# ============================================================================
#
# Usage: tools/equiv_module.sh [-G NAME=VALUE].. [-c CLOCK].. [-r RESET]
#          MODULE WORK OLD_FILE.. -- NEW_FILE..
# An old file written REVISION:PATH is taken from git. The clock defaults to
# clk and the reset input to rst_n. Registers must pair one to one, so no
# reset sequence is needed. EQUIV_BUDGET_S sets the wall budget in seconds
# (900) and TOOL_THREADS the thread count (4).

set -euo pipefail

parameters=()
clocks=()
reset=rst_n
while getopts "G:c:r:" option; do
  case $option in
    G) parameters+=(-G "$OPTARG") ;;
    c) clocks+=("$OPTARG") ;;
    r) reset=$OPTARG ;;
    *) echo "EQUIV FAIL unknown option"; exit 1 ;;
  esac
done
shift $((OPTIND - 1))
[[ ${#clocks[@]} -gt 0 ]] || clocks=(clk)

if [[ $# -lt 5 ]]; then
  echo "EQUIV FAIL usage: $0 [-G NAME=VALUE].. [-c CLOCK].. [-r RESET] MODULE WORK OLD_FILE.. -- NEW_FILE.."
  exit 1
fi
module=$1
work=$2
shift 2

old_files=()
while [[ $# -gt 0 && $1 != -- ]]; do
  old_files+=("$1")
  shift
done
[[ ${1:-} == -- ]] && shift
new_files=("$@")
if [[ ${#old_files[@]} -eq 0 || ${#new_files[@]} -eq 0 ]]; then
  echo "EQUIV FAIL $module needs old and new files, parted by --"
  exit 1
fi

PDK_ROOT=${PDK_ROOT:-/opt/pdk}
cell_lib=${CELL_LIB_SLOW:-$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib}
tech_lef=${TECH_LEF:-$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef}
cell_lef=${CELL_LEF:-$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef}
threads=${TOOL_THREADS:-4}
budget=${EQUIV_BUDGET_S:-900}

# ============================================================================
# Inputs
# ============================================================================

rm -rf "$work/in" "$work/old" "$work/passed"
mkdir -p "$work/in" "$work/old"
work=$(realpath "$work")

reference_sources=()
for file in "${old_files[@]}"; do
  if [[ $file == *:* ]]; then
    copy=$work/old/$(basename "${file#*:}")
    git show "$file" > "$copy" || { echo "EQUIV FAIL git has no $file"; exit 1; }
    reference_sources+=("$copy")
  else
    [[ -f $file ]] || { echo "EQUIV FAIL missing $file"; exit 1; }
    reference_sources+=("$file")
  fi
done
for file in "${new_files[@]}"; do
  [[ -f $file ]] || { echo "EQUIV FAIL missing $file"; exit 1; }
done

# ============================================================================
# Reference and candidate
# ============================================================================

gatesyn ref --top "$module" "${parameters[@]}" --lib "$cell_lib" \
  --findings "$work/in/ref.findings" --threads "$threads" \
  -o "$work/in/ref.v" "${reference_sources[@]}" > "$work/ref.log" 2>&1 || {
  tail -n 20 "$work/ref.log"; echo "EQUIV FAIL $module: no reference"; exit 1; }

# The candidate keeps every register under its own name and polarity, as the
# block's synthesis does.
candidate_settings="set_thread_count $threads
read_liberty $cell_lib
read_lef -tech $tech_lef
read_lef $cell_lef
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells
set_reset_inputs $reset"
candidate_parameters=""
for ((i = 1; i < ${#parameters[@]}; i += 2)); do
  candidate_parameters+=" -parameter ${parameters[i]}"
done
gatesyn -e "$candidate_settings" \
  "read_rtl -top $module$candidate_parameters ${new_files[*]}" \
  "synthesize -stages $work/in/stages" \
  "write_netlist $work/in/net.v" > "$work/candidate.log" 2>&1 || {
  tail -n 20 "$work/candidate.log"; echo "EQUIV FAIL $module: no candidate"; exit 1; }

# An x in the reference may take any value only where the reference has one.
# The checker then compares from reset, as the whole-design job does, in
# place of pairing the registers.
golden_x=free
pairing="registers: paired"
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
  pairing="mode: replace
reset: {$reset: 0}
reset_cycles: 4"
fi

clock_list=$(IFS=,; echo "${clocks[*]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$module'
verilog_design2_top: '$module'
liberty_files: ['$cell_lib']
$pairing
golden_x: $golden_x
coarse_cells: true
clock: [$clock_list]
hints: ['in/stages']
report_json: report.json
log_file: eqcheck.detail.log
threads: $threads
budget_wall_s: $budget
EOF

# ============================================================================
# Proof
# ============================================================================

# The checker refuses links and inputs in its own folder, so it runs in the
# real work folder with its inputs one level below.
status=0
(cd "$work" && eqcheck --config job.yaml > equiv.log 2>&1) || status=$?
tail -n 5 "$work/equiv.log"
if [[ $status -ne 0 ]]; then
  echo "EQUIV FAIL $module: the checker exits with $status, see $work/equiv.log"
  exit 1
fi
if [[ $golden_x == free ]]; then
  python3 -c 'import json, sys
registers = json.load(open(sys.argv[1]))["registers"]
print("registers paired", registers["paired"], "unpaired", registers["unpaired"])' "$work/report.json"
else
  echo "registers free, compared from reset"
fi
touch "$work/passed"
echo "EQUIV PASS $module"
