#!/usr/bin/env bash
# ============================================================================
# equiv_reset.sh : one module's equivalence after a reset from any start
# ============================================================================
#
# Usage: tools/equiv_reset.sh [-G NAME=VALUE].. [-c CLOCK].. [-r RESET]
#          [-n CYCLES] [-m MODE] MODULE WORK OLD_FILE.. -- NEW_FILE..
# Every register of both sides starts free, the reset input is held low for
# CYCLES clock ticks (4 by default), and the outputs are compared from then
# on. MODE twoway (the default) compares both ways. MODE replace proves that
# every start of the new RTL acts at the outputs as some start of the old.
# The clock defaults to clk and the reset input to rst_n.

set -euo pipefail

parameters=()
clocks=()
reset=rst_n
cycles=4
mode=twoway
while getopts "G:c:r:n:m:" option; do
  case $option in
    G) parameters+=(-G "$OPTARG") ;;
    c) clocks+=("$OPTARG") ;;
    r) reset=$OPTARG ;;
    n) cycles=$OPTARG ;;
    m) mode=$OPTARG ;;
    *) echo "EQUIV FAIL unknown option"; exit 1 ;;
  esac
done
shift $((OPTIND - 1))
[[ ${#clocks[@]} -gt 0 ]] || clocks=(clk)
[[ $cycles =~ ^[1-9][0-9]*$ ]] || { echo "EQUIV FAIL reset cycles '$cycles' is not a count"; exit 1; }
[[ $mode == twoway || $mode == replace ]] || { echo "EQUIV FAIL mode '$mode' is neither twoway nor replace"; exit 1; }

if [[ $# -lt 5 ]]; then
  echo "EQUIV FAIL usage: $0 [-G NAME=VALUE].. [-c CLOCK].. [-r RESET] [-n CYCLES] [-m MODE] MODULE WORK OLD_FILE.. -- NEW_FILE.."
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
for file in "${old_files[@]}" "${new_files[@]}"; do
  [[ -f $file ]] || { echo "EQUIV FAIL missing $file"; exit 1; }
done

PDK_ROOT=${PDK_ROOT:-/opt/pdk}
kit=$PDK_ROOT/sky130A/libs.ref
cell_lib=${CELL_LIB_SLOW:-$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib}
sram_lib=${SRAM_LIB:-$kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib}
tech_lef=${TECH_LEF:-$kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef}
cell_lef=${CELL_LEF:-$kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef}
threads=${TOOL_THREADS:-4}
for file in "$cell_lib" "$sram_lib" "$tech_lef" "$cell_lef"; do
  [[ -f $file ]] || { echo "EQUIV FAIL missing $file"; exit 1; }
done

rm -rf "$work/in" "$work/passed"
mkdir -p "$work/in"
work=$(realpath "$work")

# ============================================================================
# Reference and candidate
# ============================================================================

gatesyn ref --top "$module" "${parameters[@]}" --lib "$cell_lib" --lib "$sram_lib" \
  --findings "$work/in/ref.findings" --threads "$threads" \
  -o "$work/in/ref.v" "${old_files[@]}" > "$work/ref.log" 2>&1 || {
  tail -n 20 "$work/ref.log"; echo "EQUIV FAIL $module: no reference"; exit 1; }

candidate_settings="set_thread_count $threads
read_liberty $cell_lib
read_liberty $sram_lib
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

# ============================================================================
# Proof
# ============================================================================

# An x in the reference may take any value only where the reference has one.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
fi

clock_list=$(IFS=,; echo "${clocks[*]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$module'
verilog_design2_top: '$module'
liberty_files: ['$cell_lib', '$sram_lib']
mode: $mode
reset: {$reset: 0}
reset_cycles: $cycles
golden_x: $golden_x
coarse_cells: true
clock: [$clock_list]
hints: ['in/stages']
report_json: report.json
log_file: eqcheck.detail.log
threads: $threads
budget_wall_s: ${EQUIV_SECONDS:-900}
EOF

# The checker refuses links and inputs in its own folder, so it runs in the
# real work folder with its inputs one level below.
status=0
(cd "$work" && eqcheck --config job.yaml > equiv.log 2>&1) || status=$?
tail -n 5 "$work/equiv.log"
if [[ $status -ne 0 ]]; then
  echo "EQUIV FAIL $module: the checker exits with $status, see $work/equiv.log"
  exit 1
fi
echo "registers free, reset held for $cycles cycles, compared in mode $mode"
touch "$work/passed"
echo "EQUIV PASS $module"
