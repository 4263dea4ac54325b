#!/usr/bin/env bash
# Top-level testbench runs

set -u
cd "$(dirname "$0")/.."

# SIMULATOR=tools runs each run in the simulator of tools/ instead of Verilator
simulator=${SIMULATOR:-verilator}
build=build/tb
[ "$simulator" = tools ] && build=build/tb_sim
jobs=${JOBS:-4}
period=${PERIOD_NS:-0.952}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$build"

# The OCC and clock-switch wrappers hold kit cells, whose models come from the kit
kit_models="-v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
for model in $kit_models; do
  if [ "$model" != "-v" ] && [ ! -f "$model" ]; then
    echo "missing cell models $model"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Build as sign-off does, with Verilator's --binary --timing. The test-mode
# bench has the design's files and its own file alone.
design_files=$(grep -v '^tb/' tb/bench.f | tr '\n' ' ')
test_files="$design_files tb/vervain_ra_test_tb.sv"
if [ "$simulator" = tools ]; then
  echo "each run compiles in the simulator of tools/, under $build"
else
  echo "building the testbenches in $build"
fi
build_bench() {
  local top=$1 obj=$2
  shift 2
  # shellcheck disable=SC2086
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --x-initial unique --x-assign unique --top-module "$top" "$@" $kit_models \
    -Mdir "$build/$obj" -o bench -j "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    > "$build/build.$top.log" 2>&1 && return 0
  grep -m 20 -E '%Error' "$build/build.$top.log"
  echo "the testbench $top did not build; see $build/build.$top.log"
  echo "0 passed, 1 failed"
  exit 1
}
if [ "$simulator" != tools ]; then
  build_bench vervain_ra_tb obj -f tb/bench.f
  # shellcheck disable=SC2086
  build_bench vervain_ra_test_tb test_obj $test_files
fi

passed=0
failed=0
total_start=$(date +%s.%N)
while read -r top plusargs; do
  [ -z "$plusargs" ] && continue
  # A comment line of tb/open_runs.txt gives the reason of the run below it
  [ "${top#\#}" != "$top" ] && continue
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  test=$(echo "$plusargs" | sed -n 's/.*+test=\([a-z_]*\).*/\1/p')
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$test"; then
    continue
  fi
  log="$build/run.$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  files=$(cat tb/bench.f)
  obj=obj
  if [ "$top" = vervain_ra_test_tb ]; then
    files=$test_files
    obj=test_obj
  fi
  if [ "$simulator" = tools ]; then
    tools/sim_unit.sh -o "$build/$name" -t "$top" -s 1 ${kit_models//-v /-l } $files \
      $plusargs +period_ns="$period" > "$log" 2>&1
  else
    "$build/$obj/bench" +verilator+seed+1 $plusargs +period_ns="$period" > "$log" 2>&1
  fi
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Take the verdict from the last line before Verilator's own closing lines
  last=$(grep -v -E '^(FIGURE |- |\s*$)' "$log" | tail -n 1)
  figures=$(grep '^FIGURE ' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  # Each run prints the number of checks that it made just before its verdict
  checks=$(sed -n 's/^CHECKS \([0-9][0-9]*\)$/\1/p' "$log" | tail -n 1)
  if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ -n "$checks" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
    passed=$((passed + 1))
    printf 'PASS %-40s %6.1f s %9s checks  %s\n' "$name" "$seconds" "$checks" "$figures"
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 -E '^ERROR|%Error|%Fatal' "$log")
    [ -z "$reason" ] && [ -z "$checks" ] && reason="no check count printed"
    printf 'FAIL %-40s %6.1f s %9s checks  %s\n' "$name" "$seconds" "${checks:-no}" "$figures"
    printf '     %s\n' "${reason:-$last}"
  fi
# Runs of tb/open_runs.txt fail on the current RTL and are listed in
# signoff/pending; they run here, outside the sign-off command's list
done < <(sed 's/^+/vervain_ra_tb +/' tb/runs.txt; sed 's/^+/vervain_ra_test_tb +/' tb/test_runs.txt;
         sed 's/^+/vervain_ra_tb +/' tb/open_runs.txt)
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'runs took %.1f s together\n' "$total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
