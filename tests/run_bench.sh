#!/usr/bin/env bash
# Top-level testbench runs

set -u
cd "$(dirname "$0")/.."

# SIMULATOR=tools runs each run in the simulator of tools/ instead of Verilator
simulator=${SIMULATOR:-verilator}
build=${TB_BUILD:-build/tb}
[ "$simulator" = tools ] && build=${TB_BUILD:-build/tb_sim}
# BENCH_EXTRA names more files for the design's own bench, such as a check
# bound to a macro, which the sign-off command's bench may not hold
extra=${BENCH_EXTRA:-}
jobs=${JOBS:-4}
period=${PERIOD_NS:-0.952}
link_period=${LINK_PERIOD_NS:-0.714}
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
# The two builds run side by side, with half of the threads each, because
# each spends most of its time compiling one large file. They compile
# without optimization: at -O1 the main bench's largest file took about 11
# minutes, and every run together takes seconds either way.
build_jobs=$(( jobs > 1 ? jobs / 2 : 1 ))
build_bench() {
  local top=$1 obj=$2
  shift 2
  # shellcheck disable=SC2086
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --x-initial unique --x-assign unique --top-module "$top" "$@" $kit_models \
    -Mdir "$build/$obj" -o bench -j "$build_jobs" -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
    > "$build/build.$top.log" 2>&1 && return 0
  grep -m 20 -E '%Error' "$build/build.$top.log"
  echo "the testbench $top did not build; see $build/build.$top.log"
  return 1
}
if [ "$simulator" != tools ]; then
  # shellcheck disable=SC2086
  build_bench vervain_ra_tb obj -f tb/bench.f $extra &
  bench_build=$!
  # shellcheck disable=SC2086
  build_bench vervain_ra_test_tb test_obj $test_files &
  test_build=$!
  built=yes
  wait $bench_build || built=no
  wait $test_build || built=no
  if [ $built = no ]; then
    echo "0 passed, 1 failed"
    exit 1
  fi
fi

passed=0
failed=0
open_passed=0
open_failed=0
echo "agent_clk at $period ns, link_clk at $link_period ns${extra:+, with $extra in the bench}"
total_start=$(date +%s.%N)
while read -r kind top plusargs; do
  [ -z "$plusargs" ] && continue
  # A comment line of tb/open_runs.txt gives the reason of the run below it
  [ "${kind#\#}" != "$kind" ] && continue
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  test=$(echo "$plusargs" | sed -n 's/.*+test=\([a-z_]*\).*/\1/p')
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$test"; then
    continue
  fi
  log="$build/run.$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  files="$(cat tb/bench.f) $extra"
  obj=obj
  if [ "$top" = vervain_ra_test_tb ]; then
    files=$test_files
    obj=test_obj
  fi
  if [ "$simulator" = tools ]; then
    tools/sim_unit.sh -o "$build/$name" -t "$top" -s 1 ${kit_models//-v /-l } $files \
      $plusargs +period_ns="$period" +link_period_ns="$link_period" > "$log" 2>&1
  else
    "$build/$obj/bench" +verilator+seed+1 $plusargs +period_ns="$period" +link_period_ns="$link_period" > "$log" 2>&1
  fi
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Take the verdict from the last line before Verilator's own closing lines
  last=$(grep -v -E '^(FIGURE |- |\s*$)' "$log" | tail -n 1)
  figures=$(grep '^FIGURE ' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  # Each run prints the number of checks that it made just before its verdict
  checks=$(sed -n 's/^CHECKS \([0-9][0-9]*\)$/\1/p' "$log" | tail -n 1)
  # An open run is printed with its verdict, but its verdict is not counted
  [ "$kind" = open ] && name="$name (open run)"
  if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ -n "$checks" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
    if [ "$kind" = open ]; then
      open_passed=$((open_passed + 1))
    else
      passed=$((passed + 1))
    fi
    printf 'PASS %-40s %6.1f s %9s checks  %s\n' "$name" "$seconds" "$checks" "$figures"
  else
    if [ "$kind" = open ]; then
      open_failed=$((open_failed + 1))
    else
      failed=$((failed + 1))
    fi
    reason=$(grep -m 1 -E '^ERROR|%Error|%Fatal' "$log")
    [ -z "$reason" ] && [ -z "$checks" ] && reason="no check count printed"
    printf 'FAIL %-40s %6.1f s %9s checks  %s\n' "$name" "$seconds" "${checks:-no}" "$figures"
    printf '     %s\n' "${reason:-$last}"
  fi
# Runs of tb/open_runs.txt fail on the current RTL and are listed in
# signoff/pending; they run here, outside the sign-off command's list, and
# do not decide the exit status
done < <(sed 's/^+/run vervain_ra_tb +/' tb/runs.txt; sed 's/^+/run vervain_ra_test_tb +/' tb/test_runs.txt;
         sed 's/^+/open vervain_ra_tb +/' tb/open_runs.txt)
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'runs took %.1f s together\n' "$total"

# Say what became of the open runs, which the counts leave out
open=""
if [ $open_failed -eq 1 ]; then
  open="; the open run failed, as signoff/pending lists, and is not counted"
elif [ $open_failed -gt 1 ]; then
  open="; $open_failed open runs failed, as signoff/pending lists, and are not counted"
fi
if [ $open_passed -gt 0 ]; then
  open="$open; $open_passed open run(s) passed, not counted, so tb/open_runs.txt and signoff/pending no longer hold for them"
fi
if [ $((passed + failed)) -eq 0 ]; then
  echo "no run of tb/runs.txt or tb/test_runs.txt was run"
  failed=1
fi
echo "$passed passed, $failed failed$open"
[ "$failed" -eq 0 ]
