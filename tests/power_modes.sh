#!/usr/bin/env bash
# ============================================================================
# power_modes.sh : power of the routed netlist in every mode
# ============================================================================
#
# Usage: tests/power_modes.sh NETLIST.v SLOW.spef OUT_DIR
# The kit views come from the environment, as tests/power_modes.mk sets them.

set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "POWER MODES FAIL $*"
  exit 1
}

[[ $# -eq 3 ]] || fail "usage: tests/power_modes.sh NETLIST.v SLOW.spef OUT_DIR"
netlist=$1
spef=$2
out=$3
threads=${POWER_MODES_THREADS:-6}

# The functional modes run at the grade's core period, with its constraints.
period=${POWER_MODES_PERIOD_NS:-10}
mode_sdc=${POWER_MODES_SDC:-constraints/func100.sdc}
target=${POWER_MODES_TARGET_MW:?POWER_MODES_TARGET_MW is not set}

# ============================================================================
# Inputs
# ============================================================================

for name in CELL_LIB_SLOW CELL_LIB_TYP CELL_LIB_FAST SRAM_LIB TECH_LEF CELL_LEF SRAM_LEF LIMITS; do
  [[ -n ${!name:-} ]] || fail "$name is not set"
done
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in "$netlist" "$spef" "$CELL_LIB_SLOW" "$CELL_LIB_TYP" "$CELL_LIB_FAST" "$SRAM_LIB" \
            "$TECH_LEF" "$CELL_LEF" "$SRAM_LEF" "$LIMITS" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
            "$mode_sdc" constraints/shift.sdc tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/sabha_bf_tb.sv \
            tests/power_workload_top.sv tests/power_idle_tb.sv tests/power_reset_tb.sv tests/power_shift_tb.sv \
            tests/power_cells.sv tests/power_modes.tcl tests/power_modes.py; do
  [[ -s $file ]] || fail "missing or empty $file"
done
for tool in verilator openroad python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

mkdir -p "$out"
rm -rf "$out/netlist.v" "$out/func" "$out/idle" "$out/reset" "$out/shift" "$out/power" \
  "$out/power_modes.csv" "$out/power_modes.txt" "$out/gates.csv" "$out/gates.txt"

# Tap cells carry no logic and only slow the build down.
grep -vE '^\s*sky130_fd_sc_hd__tapvpwrvgnd_[0-9]+\s+\S+\s*\(.*\);\s*$' "$netlist" > "$out/netlist.v" || true
grep -q '^module sabha_bf\b' "$out/netlist.v" || fail "$netlist holds no module sabha_bf"

# ============================================================================
# Modes
# ============================================================================

# mode: harness top, its file, the plusargs of its run, and the scope of the
# netlist in its activity file
declare -A top=([func]=power_workload_top [idle]=power_idle_tb [reset]=power_reset_tb [shift]=power_shift_tb)
declare -A harness=([func]="tb/sabha_bf_tb.sv tests/power_workload_top.sv" [idle]=tests/power_idle_tb.sv
                    [reset]=tests/power_reset_tb.sv [shift]=tests/power_shift_tb.sv)
declare -A plusargs=([func]="+test=workload +period_ns=$period +sram_period_ns=$period"
                     [idle]="+period_ns=$period" [reset]="+period_ns=$period"
                     [shift]="+seed=1 +sram_period_ns=50")
declare -A scope=([func]=power_workload_top/bench/dut [idle]=power_idle_tb/dut
                  [reset]=power_reset_tb/dut [shift]=power_shift_tb/dut)
modes=(func idle reset shift)

# Runs the commands in the background, at most SLOTS at a time. Each
# command writes its own status file.
run_pool() {
  local slots=$1
  shift
  local command
  for command in "$@"; do
    while (( $(jobs -rp | wc -l) >= slots )); do
      wait -n || true
    done
    bash -c "$command" &
  done
  wait || true
}

# ============================================================================
# Build
# ============================================================================

# The models are large and each runs once, so they are compiled without
# optimization. Names that start with an underscore are traced too, because
# most of the netlist's instances have such names. Flops and clock gates
# take the models of tests/power_cells.sv, and the kit's include guards skip
# its own.
build_jobs=2
mapfile -t own_cells < <(sed -nE 's/^`POWER_[A-Z_]+\((sky130_fd_sc_hd__\w+)\)$/\1/p' tests/power_cells.sv)
mapfile -t netlist_cells < <(grep -oE '^\s*sky130_fd_sc_hd__(s?e?df|s?dlclkp|dl[xr])[a-z]*_[0-9]+\b' "$out/netlist.v" \
  | sed -E 's/^\s*//' | sort -u)
[[ ${#own_cells[@]} -gt 0 && ${#netlist_cells[@]} -gt 0 ]] || fail "no flop or clock gate models, or none in the netlist"
for cell in "${netlist_cells[@]}"; do
  [[ " ${own_cells[*]} " == *" $cell "* ]] || fail "tests/power_cells.sv has no model of $cell"
done
cell_guards=""
for cell in "${own_cells[@]}"; do
  cell_guards+=" -D${cell^^}_V"
done

commands=()
for mode in "${modes[@]}"; do
  mkdir -p "$out/$mode"
  commands+=("timeout 1800 verilator --binary --timing --trace-saif --trace-underscore \
    -j $build_jobs --build-jobs $build_jobs -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY=$cell_guards --x-initial unique --x-assign unique \
    -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0' \
    --top-module ${top[$mode]} --Mdir $out/$mode/obj -o simulation \
    $cells/primitives.v $cells/sky130_fd_sc_hd.v tests/power_cells.sv tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv \
    $out/netlist.v ${harness[$mode]} > $out/$mode/build.log 2>&1; echo \$? > $out/$mode/build.status")
done
start=$SECONDS
run_pool $(( threads / build_jobs > 0 ? threads / build_jobs : 1 )) "${commands[@]}"
for mode in "${modes[@]}"; do
  [[ $(cat "$out/$mode/build.status" 2> /dev/null) == 0 ]] \
    || fail "the $mode simulation does not build, see $out/$mode/build.log"
done
echo "built ${#modes[@]} simulations in $(( SECONDS - start )) s"

# ============================================================================
# Simulate
# ============================================================================

commands=()
for mode in "${modes[@]}"; do
  commands+=("cd $PWD && timeout 1800 $out/$mode/obj/simulation +verilator+seed+1 +verilator+rand+reset+2 \
    ${plusargs[$mode]} +saif=$out/$mode/activity.saif > $out/$mode/simulation.log 2>&1; \
    echo \$? > $out/$mode/simulation.status")
done
start=$SECONDS
run_pool "$threads" "${commands[@]}"

for mode in "${modes[@]}"; do
  log=$out/$mode/simulation.log
  [[ $(cat "$out/$mode/simulation.status" 2> /dev/null) == 0 ]] || fail "the $mode simulation failed, see $log"
  ! grep -qE 'POWER MODE FAIL|BENCH FAIL|%Error' "$log" || fail "the $mode simulation reports a fault, see $log"
  if [[ $mode == func ]]; then
    grep -qx 'BENCH PASS' "$log" || fail "the workload run did not pass, see $log"
  fi
  window_start=$(sed -nE 's/^POWER WINDOW START ([0-9]+) ps$/\1/p' "$log")
  window_end=$(sed -nE 's/^POWER WINDOW END ([0-9]+) ps$/\1/p' "$log")
  [[ -n $window_start && -n $window_end ]] || fail "no window in $log"
  python3 tests/power_modes.py window "$out/$mode/activity.saif" "$out/$mode/window.saif" \
    "$window_start" "$window_end" | sed "s/^/$mode: /"
  rm -f "$out/$mode/activity.saif"
done
echo "simulated in $(( SECONDS - start )) s"

# ============================================================================
# Power
# ============================================================================

# run: mode whose activity it reads, cell Liberty, SPEF and SDC. Leakage at
# tt and ff takes the idle state and needs no wires.
declare -A run_mode=([func]=func [idle]=idle [reset]=reset [shift]=shift [leakage_tt]=idle [leakage_ff]=idle)
declare -A run_lib=([func]=$CELL_LIB_SLOW [idle]=$CELL_LIB_SLOW [reset]=$CELL_LIB_SLOW [shift]=$CELL_LIB_SLOW
                    [leakage_tt]=$CELL_LIB_TYP [leakage_ff]=$CELL_LIB_FAST)
declare -A run_spef=([func]=$spef [idle]=$spef [reset]=$spef [shift]=$spef [leakage_tt]= [leakage_ff]=)
declare -A run_sdc=([func]=$mode_sdc [idle]=$mode_sdc [reset]=$mode_sdc
                    [shift]=constraints/shift.sdc [leakage_tt]=$mode_sdc [leakage_ff]=$mode_sdc)
runs=(func idle reset shift leakage_tt leakage_ff)

commands=()
for run in "${runs[@]}"; do
  mode=${run_mode[$run]}
  mkdir -p "$out/power/$run"
  commands+=("cd $PWD && POWER_TECH_LEF=$TECH_LEF POWER_CELL_LEF=$CELL_LEF POWER_SRAM_LEF=$SRAM_LEF \
    POWER_CELL_LIB=${run_lib[$run]} POWER_SRAM_LIB=$SRAM_LIB POWER_NETLIST=$netlist \
    POWER_SPEF='${run_spef[$run]}' POWER_SDC=${run_sdc[$run]} POWER_SAIF=$out/$mode/window.saif \
    POWER_SCOPE=${scope[$mode]} POWER_REPORTS=$out/power/$run \
    timeout 1200 openroad -no_splash -no_init -threads 1 -exit tests/power_modes.tcl \
    > $out/power/$run/power.log 2>&1; echo \$? > $out/power/$run/power.status")
done
start=$SECONDS
run_pool "$threads" "${commands[@]}"

for run in "${runs[@]}"; do
  log=$out/power/$run/power.log
  if [[ $(cat "$out/power/$run/power.status" 2> /dev/null) != 0 ]] || grep -q 'POWER MODE FAIL\|^Error' "$log" \
     || [[ $(tail -n 1 "$log") != "POWER MODE DONE" ]]; then
    grep -h 'POWER MODE FAIL\|^Error\|unannotated driver with loads' "$log" || true
    fail "the power run $run failed, see $log"
  fi
done
echo "power runs in $(( SECONDS - start )) s"

# ============================================================================
# Table
# ============================================================================

python3 tests/power_modes.py gates "$out/netlist.v" "$out" "$out/gates.csv" | tee "$out/gates.txt"
python3 tests/power_modes.py table "$out/power" "$LIMITS" "$out/power_modes.csv" --target-mw "$target" \
  | tee "$out/power_modes.txt"
