#!/usr/bin/env bash
# ============================================================================
# equiv_survivor.sh : mutated RTL against the RTL, from reset
# ============================================================================
#
# Usage: tools/equiv_survivor.sh [-G NAME=VALUE].. [-c CLOCK].. [-r RESET]..
#          [-k NAME=VALUE].. [-n CYCLES] [-w SECONDS] MODULE WORK MUTANT_DIR
#          FILE..
# A FILE under rtl/ is read from MUTANT_DIR for the copy, and any other file,
# such as a harness, is read for both. Every reset is active low and held for CYCLES ticks (4) from a free
# start; -k holds an input throughout. Without -c the clock is clk, without
# -r the reset is rst_n.

set -euo pipefail

parameters=()
clocks=()
resets=()
constants=()
reset_cycles=4
budget=900
while getopts "G:c:r:k:n:w:" option; do
  case $option in
    G) parameters+=(-G "$OPTARG") ;;
    c) clocks+=("$OPTARG") ;;
    r) resets+=("$OPTARG") ;;
    k) constants+=("$OPTARG") ;;
    n) reset_cycles=$OPTARG ;;
    w) budget=$OPTARG ;;
    *) echo "EQUIV FAIL unknown option"; exit 1 ;;
  esac
done
shift $((OPTIND - 1))
[[ ${#clocks[@]} -gt 0 ]] || clocks=(clk)
[[ ${#resets[@]} -gt 0 ]] || resets=(rst_n)

if [[ $# -lt 4 ]]; then
  echo "EQUIV FAIL usage: $0 [options] MODULE WORK MUTANT_DIR FILE.."
  exit 1
fi
module=$1
work=$2
mutant_dir=$3
shift 3

original_files=()
mutant_files=()
for file in "$@"; do
  [[ -f $file ]] || { echo "EQUIV FAIL missing $file"; exit 1; }
  original_files+=("$file")
  if [[ $file == rtl/* ]]; then
    copy=$mutant_dir/${file#rtl/}
    [[ -f $copy ]] || { echo "EQUIV FAIL missing $copy"; exit 1; }
    mutant_files+=("$copy")
  else
    mutant_files+=("$file")
  fi
done

PDK_ROOT=${PDK_ROOT:-/opt/pdk}
kit=$PDK_ROOT/sky130A/libs.ref
cell_lib=${CELL_LIB_SLOW:-$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib}
sram_lib=${SRAM_LIB:-$kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib}
tech_lef=${TECH_LEF:-$kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef}
cell_lef=${CELL_LEF:-$kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef}
sram_lef=${SRAM_LEF:-$kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef}
threads=${TOOL_THREADS:-2}

# ============================================================================
# Reference and candidate
# ============================================================================

mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/passed" "$work/difference.vcd" "$work/report.json"
mkdir -p "$work/in"

gatesyn ref --top "$module" "${parameters[@]}" --lib "$cell_lib" --lib "$sram_lib" \
  --findings "$work/in/ref.findings" --threads "$threads" \
  -o "$work/in/ref.v" "${original_files[@]}" > "$work/ref.log" 2>&1 || {
  tail -n 20 "$work/ref.log"; echo "EQUIV FAIL $module: no reference"; exit 1; }

# The candidate keeps every register under its own name and polarity, and
# every instantiated cell, as the block's synthesis does.
candidate_settings="set_thread_count $threads
read_liberty $cell_lib
read_liberty $sram_lib
read_lef -tech $tech_lef
read_lef $cell_lef $sram_lef
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells
set_reset_inputs ${resets[*]}"
candidate_parameters=""
for ((i = 1; i < ${#parameters[@]}; i += 2)); do
  candidate_parameters+=" -parameter ${parameters[i]}"
done
gatesyn -e "$candidate_settings" \
  "read_rtl -top $module$candidate_parameters ${mutant_files[*]}" \
  "synthesize -stages $work/in/stages" \
  "write_netlist $work/in/net.v" > "$work/candidate.log" 2>&1 || {
  tail -n 20 "$work/candidate.log"; echo "EQUIV FAIL $module: no candidate"; exit 1; }

# ============================================================================
# Job
# ============================================================================

reset_map=""
for reset in "${resets[@]}"; do
  reset_map+="${reset_map:+, }$reset: 0"
done
held=""
for constant in "${constants[@]}"; do
  held+="${held:+, }${constant%%=*}: ${constant#*=}"
done
clock_list=$(IFS=,; echo "${clocks[*]}")

# With two clocks the pulse guard is off, as in the block's own job, so
# glitches and crossings go unchecked. Clock gates stay cells.
control_rule=on
[[ ${#clocks[@]} -gt 1 ]] && control_rule=off

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$module'
verilog_design2_top: '$module'
liberty_files: ['$cell_lib', '$sram_lib']
mode: reset
reset: {$reset_map}
reset_cycles: $reset_cycles
unset_registers: fixed
${held:+constants: {$held\}}
golden_x: free
coarse_cells: true
clock_gates: as_cells
clock: [$clock_list]
control_rule: $control_rule
hints: ['in/stages']
report_json: report.json
log_file: eqcheck.detail.log
trace_vcd: difference.vcd
threads: $threads
budget_wall_s: $budget
EOF

# ============================================================================
# Proof
# ============================================================================

# The checker refuses links and inputs in its own folder, so it runs in the
# real work folder with its inputs one level below.
status=0
start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml > equiv.log 2>&1) || status=$?
seconds=$(( $(date +%s) - start ))
grep -h 'Verdict:' "$work/equiv.log" | sed -E 's/^.*\] //' | tail -n 1 || true
if [[ $status -ne 0 ]]; then
  grep -h 'Found difference' "$work/equiv.log" | sed -E 's/^.*\] //' | head -n 3 || true
  [[ -s $work/difference.vcd ]] && echo "difference trace: $work/difference.vcd"
  echo "EQUIV FAIL $module: the checker exits with $status after $seconds s, see $work/equiv.log"
  exit 1
fi
touch "$work/passed"
echo "EQUIV PASS $module in $seconds s"
