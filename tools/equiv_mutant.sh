#!/usr/bin/env bash
# ============================================================================
# equiv_mutant.sh : equivalence of a changed RTL against the original
# ============================================================================
#
# Usage: tools/equiv_mutant.sh [-G NAME=VALUE].. [-c CLOCK].. [-r RESET]
#          [-n CYCLES] [-k NAME=VALUE].. [-m MODE] [-u UNSET] [-a] [-p] [-x]
#          [-w SECONDS]
#          MODULE WORK ORIGINAL_FILE.. -- CHANGED_FILE..
# An original file written REVISION:PATH is taken from git. The clock
# defaults to clk and the reset input to rst_n, active low. Several -c and
# -r name several clocks and resets.
#   -n  cycles for which the reset is held before the outputs count (4)
#   -k  an input held at a value throughout
#   -m  the checker's mode after the reset: reset (both designs) or replace
#       (each run of the changed design is one of the original's)
#   -u  what registers without a reset may power up as (the checker's
#       unset_registers)
#   -a  asynchronous clears act at the next clock edge, as in the
#       cycle-based simulators, in place of at once
#   -p  registers paired one to one from any common state, with no reset
#       sequence, in place of the comparison from reset
#   -x  an x of the original may take any value, for RTL that has x values
#   -w  wall-clock budget of the checker in seconds (900)

set -euo pipefail

parameters=()
clocks=()
constants=()
resets=()
reset_cycles=4
mode=reset
unset=fixed
paired=0
clears=at_once
budget=900
golden_x=free
while getopts "G:c:r:n:k:m:u:apxw:" option; do
  case $option in
    G) parameters+=(-G "$OPTARG") ;;
    c) clocks+=("$OPTARG") ;;
    r) resets+=("$OPTARG") ;;
    n) reset_cycles=$OPTARG ;;
    k) constants+=("$OPTARG") ;;
    m) mode=$OPTARG ;;
    u) unset=$OPTARG ;;
    a) clears=at_edge ;;
    p) paired=1 ;;
    x) golden_x=dont_care ;;
    w) budget=$OPTARG ;;
    *) echo "EQUIV FAIL unknown option"; exit 1 ;;
  esac
done
shift $((OPTIND - 1))
[[ ${#clocks[@]} -gt 0 ]] || clocks=(clk)
[[ ${#resets[@]} -gt 0 ]] || resets=(rst_n)

if [[ $# -lt 5 ]]; then
  echo "EQUIV FAIL usage: $0 [options] MODULE WORK ORIGINAL_FILE.. -- CHANGED_FILE.."
  exit 1
fi
module=$1
work=$2
shift 2

original_files=()
while [[ $# -gt 0 && $1 != -- ]]; do
  original_files+=("$1")
  shift
done
[[ ${1:-} == -- ]] && shift
changed_files=("$@")
if [[ ${#original_files[@]} -eq 0 || ${#changed_files[@]} -eq 0 ]]; then
  echo "EQUIV FAIL $module needs original and changed files, parted by --"
  exit 1
fi

PDK_ROOT=${PDK_ROOT:-/opt/pdk}
kit=$PDK_ROOT/sky130A/libs.ref
cell_lib=${CELL_LIB_SLOW:-$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib}
sram_lib=${SRAM_LIB:-$kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib}
tech_lef=${TECH_LEF:-$kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef}
cell_lef=${CELL_LEF:-$kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef}
sram_lef=${SRAM_LEF:-$kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef}
threads=${TOOL_THREADS:-3}

# ============================================================================
# Inputs
# ============================================================================

mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/original" "$work/passed" "$work/difference.vcd" "$work/report.json"
mkdir -p "$work/in" "$work/original"

reference_sources=()
for file in "${original_files[@]}"; do
  if [[ $file == *:* ]]; then
    copy=$work/original/$(basename "${file#*:}")
    git show "$file" > "$copy" || { echo "EQUIV FAIL git has no $file"; exit 1; }
    reference_sources+=("$copy")
  else
    [[ -f $file ]] || { echo "EQUIV FAIL missing $file"; exit 1; }
    reference_sources+=("$file")
  fi
done
for file in "${changed_files[@]}"; do
  [[ -f $file ]] || { echo "EQUIV FAIL missing $file"; exit 1; }
done

# ============================================================================
# Reference and candidate
# ============================================================================

gatesyn ref --top "$module" "${parameters[@]}" --lib "$cell_lib" --lib "$sram_lib" \
  --findings "$work/in/ref.findings" --threads "$threads" \
  -o "$work/in/ref.v" "${reference_sources[@]}" > "$work/ref.log" 2>&1 || {
  tail -n 20 "$work/ref.log"; echo "EQUIV FAIL $module: no reference"; exit 1; }

# The candidate keeps every register under its own name and polarity, and
# every instantiated cell, as the block's synthesis does.
synthesis_settings="set_thread_count $threads
read_liberty $cell_lib
read_liberty $sram_lib
read_lef -tech $tech_lef
read_lef $cell_lef $sram_lef
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells
set_reset_inputs ${resets[*]}"
synthesis_parameters=""
for ((i = 1; i < ${#parameters[@]}; i += 2)); do
  synthesis_parameters+=" -parameter ${parameters[i]}"
done

synthesize() {
  local name=$1
  shift
  gatesyn -e "$synthesis_settings" \
    "read_rtl -top $module$synthesis_parameters $*" \
    "synthesize -stages $work/in/${name}_stages" \
    "write_netlist $work/in/$name.v" > "$work/$name.log" 2>&1 || {
    tail -n 20 "$work/$name.log"; echo "EQUIV FAIL $module: no $name netlist"; exit 1; }
}

synthesize net "${changed_files[@]}"

# The checker takes clears at the edge only on a netlist of cells, so the
# original is then synthesized as well.
golden=in/ref.v
coarse_cells=true
if [[ $clears == at_edge ]]; then
  synthesize original "${reference_sources[@]}"
  golden=in/original.v
  coarse_cells=false
fi

# ============================================================================
# Job
# ============================================================================


held=""
for constant in "${constants[@]}"; do
  held+="${held:+, }${constant%%=*}: ${constant#*=}"
done

reset_map=""
for reset in "${resets[@]}"; do
  reset_map+="${reset_map:+, }$reset: 0"
done

# Clock gates stay cells, so a gated clock is compared as a clock.
if [[ $paired -eq 1 ]]; then
  claim="registers: paired"
else
  claim="mode: $mode
reset: {$reset_map}
reset_cycles: $reset_cycles
unset_registers: $unset"
fi

# Clears taken at the edge and several clocks need the control rule off,
# and crossings then go unchecked.
edge_clears=""
if [[ $clears == at_edge ]]; then
  edge_clears="clears: at_edge
control_rule: off"
elif [[ ${#clocks[@]} -gt 1 ]]; then
  edge_clears="control_rule: off"
fi

clock_list=$(IFS=,; echo "${clocks[*]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['$golden', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$module'
verilog_design2_top: '$module'
liberty_files: ['$cell_lib', '$sram_lib']
$claim
${held:+constants: {$held\}}
golden_x: $golden_x
coarse_cells: $coarse_cells
clock_gates: as_cells
$edge_clears
clock: [$clock_list]
hints: ['in/net_stages']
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
  [[ -s $work/difference.vcd ]] && echo "difference trace: $work/difference.vcd"
  echo "EQUIV FAIL $module: the checker exits with $status after $seconds s, see $work/equiv.log"
  exit 1
fi
touch "$work/passed"
echo "EQUIV PASS $module in $seconds s"
