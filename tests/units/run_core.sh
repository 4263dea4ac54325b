#!/bin/sh
# Agent-core unit tests
# Usage: tests/units/run_core.sh [SEED]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/core
units=$root/tests/units
seed=${1:-1}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$build/run"

passed=0
failed=0

pass() {
  passed=$((passed + 1))
  echo "PASS $1"
}

fail() {
  failed=$((failed + 1))
  echo "FAIL $1"
}

# Find a module that another unit provides
# A module that has not landed in rtl/ yet can be given as build/core/standin/NAME.sv.
source_of() {
  if [ -f "$root/rtl/$1.sv" ]; then
    echo "$root/rtl/$1.sv"
  elif [ -f "$root/macros/$1.sv" ]; then
    echo "$root/macros/$1.sv"
  elif [ -f "$build/standin/$1.sv" ]; then
    echo "note: $1 is not in rtl/, taking $build/standin/$1.sv" >&2
    echo "$build/standin/$1.sv"
  else
    echo "missing: $1 is neither in rtl/ nor in $build/standin" >&2
    echo "/missing/$1.sv"
  fi
}

pkg=$root/rtl/ra_pkg.sv
gate=$(source_of ra_clock_gate)
word_sram=$(source_of ra_sram_256x64)
line_sram=$(source_of ra_sram_128x64)
word_macro=$(source_of fakeram_256x64)
line_macro=$(source_of fakeram7_128x64)
icg_model=$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$icg_model" ]; then
  echo "missing: cell models $icg_model" >&2
fi

core="$root/rtl/ra_skid_buffer.sv $root/rtl/ra_fabric_port.sv $root/rtl/ra_tracker.sv $root/rtl/ra_snoop_resolver.sv \
$root/rtl/ra_copyback_buffer.sv $root/rtl/ra_read_return.sv $root/rtl/ra_agent_core.sv"
memories="$word_macro $line_macro $word_sram $line_sram $gate"

# Lint every agent-core module as its own top
# UNUSEDPARAM is off because each module imports the whole package, and
# SPECIFYIGN because the clock-gate cell model has timing checks.
lint() {
  name=$1
  echo "lint $name"
  if verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-SPECIFYIGN --timing --timescale 1ns/1ps --top-module "$name" "$units/lint.vlt" "$units/lint_core.vlt" "$pkg" \
      -v "$icg_model" $memories $core > "$build/run/lint_$name.log" 2>&1; then
    pass "lint $name"
  else
    grep -v '^ ' "$build/run/lint_$name.log" | sed -n '1,20p'
    fail "lint $name"
  fi
}

for name in ra_skid_buffer ra_fabric_port ra_tracker ra_snoop_resolver ra_copyback_buffer ra_read_return ra_agent_core; do
  lint "$name"
done

# Run one test of a bench and add up its results
# A run that exits non-zero (failed assertion, compile error, watchdog) or
# prints no summary counts as one more failure.
bench() {
  top=$1
  test=$2
  run_seed=$3
  shift 3
  label=$top.$test
  log=$build/run/$label.log
  echo "run $label (seed $run_seed)"
  "$root/tools/sim_unit.sh" -o "$build/run/$label" -t "$top" -s "$run_seed" -l "$icg_model" \
    "$pkg" $memories "$@" "$units/tb_agent_core.sv" +test="$test" > "$log" 2>&1
  code=$?
  grep -E '^(PASS|FAIL|  )' "$log"
  summary=$(grep -E "^tb_agent_core: [0-9]+ passed, [0-9]+ failed" "$log" | tail -1)
  if [ -n "$summary" ]; then
    bench_passed=$(echo "$summary" | sed -E 's/.*: ([0-9]+) passed.*/\1/')
    bench_failed=$(echo "$summary" | sed -E 's/.* ([0-9]+) failed.*/\1/')
    passed=$((passed + bench_passed))
    failed=$((failed + bench_failed))
  else
    tail -20 "$log"
    fail "$label printed no summary"
  fi
  if [ "$code" -ne 0 ]; then
    grep -m 5 -E 'ERROR|error|ssert' "$log"
    fail "$label exited with $code"
  fi
}

for test in basic stream stream_random_ready stream_tight snoop_routes snoop_between_beats snoop_copyback_race snoop_r1_wait snoop_held \
            link_reset answer_reset keep_acks agent_reset errors limits same_line full random random_reset random_long; do
  bench tb_agent_core "$test" "$seed" $core
done
for test in stream stream_tight full link_reset answer_reset keep_acks random_reset; do
  bench tb_agent_core_48 "$test" "$seed" $core "$units/tb_agent_core_48.sv"
done
for test in full random; do
  bench tb_agent_core_75 "$test" "$seed" $core "$units/tb_agent_core_75.sv"
done

# Show that the tests fail on broken cores
# Each control breaks one rule in a copy of one unit and must be caught by
# the test that covers that rule.
control() {
  label=$1
  test=$2
  unit=$3
  change=$4
  broken=$build/run/control_$label.sv
  log=$build/run/control_$label.log
  sed -e "$change" "$root/rtl/$unit.sv" > "$broken"
  if cmp -s "$broken" "$root/rtl/$unit.sv"; then
    fail "control $label changed nothing"
    return
  fi
  files=""
  for file in $core; do
    case "$file" in
      */$unit.sv) files="$files $broken" ;;
      *) files="$files $file" ;;
    esac
  done
  echo "run control $label"
  if "$root/tools/sim_unit.sh" -o "$build/run/control_$label" -t tb_agent_core -s "$seed" -l "$icg_model" \
      "$pkg" $memories $files "$units/tb_agent_core.sv" +test="$test" > "$log" 2>&1 &&
     grep -q "^tb_agent_core: [0-9]* passed, 0 failed" "$log"; then
    fail "control $label was not caught"
  else
    pass "control $label caught"
  fi
}

control s1_without_r1 snoop_r1_wait ra_tracker \
  's/hit_r1       = r1_valid \&\& !r1_reserved \&\& (r1_address == s1_address);/hit_r1 = 1'"'"'b0;/'
control no_parking snoop_routes ra_tracker \
  's/    hit_parked   = |(snoop_hit .*/    hit_parked = 1'"'"'b0;/'
control no_table_match snoop_copyback_race ra_snoop_resolver \
  's/r1_hit\[s\] *= r1_valid \&\& r1_copyback \&\& !slot_matched\[s\]/r1_hit[s] = 1'"'"'b0 \&\& !slot_matched[s]/'
# The answer decision of release 1.1 continues on a second line, which
# waits for the kept answers' compare, so the change keeps that line.
control no_front_hold snoop_held ra_snoop_resolver \
  's/    to_held       = live_answer \&\& !data_answer \&\& !head_matched \&\& front_before;/    to_held = 1'"'"'b0;/; s/    to_resp       = live_answer \&\& !data_answer \&\& !head_matched \&\& !front_before \&\&$/    to_resp = live_answer \&\& !data_answer \&\& !head_matched \&\&/'
control hold_for_every_request snoop_held ra_snoop_resolver \
  's/(r1_valid \&\& r1_copyback \&\& (r1_address == head_address) \&\& handed_before(r1_seq, head_seq))/(r1_valid \&\& handed_before(r1_seq, head_seq))/'

control write_beside_read stream_tight ra_tracker \
  's/  assign r2_bank = rr_read \&\& !rr_read_bank;/  assign r2_bank = r2_tag[0];/'

control ready_counts_skid stream_tight ra_fabric_port \
  's/  assign request_room = entries_committed < entry_limit;/  assign request_room = entries_committed + 8'"'"'(req_occupied[0]) + 8'"'"'(req_occupied[1]) + 8'"'"'d1 < entry_limit;/'

control answer_freed_at_once answer_reset ra_snoop_resolver \
  's/          end else if (xrst_n \&\& pair_left) begin/          end else if (1'"'"'b1) begin/'

control skid_kept_at_reset link_reset ra_fabric_port \
  's/  assign snp_skid_take   = snp_skid_valid \&\& !link_down;/  assign snp_skid_take   = snp_skid_valid;/'

control between_beats_passed snoop_between_beats ra_tracker \
  's/((entry_done \& ~retiring) | (~entry_done \& between_beats))/(entry_done \& ~retiring)/'

control ready_at_cap limits ra_fabric_port \
  's/    .enable    (startup_done \&\& request_open \&\& request_room),/    .enable    (startup_done \&\& request_open),/'

# Kept answers' acknowledgements: counted as home errors although applied,
# never released, and released without their copy-back credit
control applied_counted keep_acks ra_tracker \
  's/ \&\& !(ack0_message \&\& s1_applied0))/)/; s/ \&\& !s1_applied1;/;/'
control release_ignored keep_acks ra_snoop_resolver \
  's/      keep_release\[k\] = keep_ack_rise\[k\] \&\&/      keep_release[k] = 1'"'"'b0 \&\&/'
control credit_kept keep_acks ra_tracker \
  's/ + 8'"'"'(keep_released);/;/'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
