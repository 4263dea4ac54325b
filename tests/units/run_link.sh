#!/bin/sh
# Link-side unit tests
# Usage: tests/units/run_link.sh [SEED]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/link
units=$root/tests/units
seed=${1:-1}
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
# A module that has not landed in rtl/ yet can be given as build/link/standin/NAME.sv.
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
sync=$(source_of ra_sync)
fifo=$(source_of ra_async_fifo)
regfile=$(source_of ra_regfile_128x64)
macro=$(source_of fakeregfile_128x64)

# Lint every link-side module
# UNUSEDPARAM is off because each module imports the whole package.
lint() {
  name=$1
  shift
  echo "lint $name"
  if verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module "$name" "$pkg" "$@" > "$build/run/lint_$name.log" 2>&1; then
    pass "lint $name"
  else
    sed -n '1,20p' "$build/run/lint_$name.log"
    fail "lint $name"
  fi
}

lint ra_rx_queue "$sync" "$root/rtl/ra_rx_queue.sv"
lint ra_link_tx "$root/rtl/ra_link_tx.sv"
lint ra_link_rx "$root/rtl/ra_link_rx.sv"
lint ra_read_buffer "$macro" "$regfile" "$root/rtl/ra_read_buffer.sv"

# Run one testbench and add up its results
# A bench that exits non-zero (failed assertion, compile error, watchdog) or
# prints no summary counts as one more failure.
bench() {
  label=$1
  top=$2
  run_seed=$3
  shift 3
  log=$build/run/$label.log
  echo "run $label (seed $run_seed)"
  "$root/tools/sim_unit.sh" -o "$build/run/$label" -t "$top" -s "$run_seed" "$@" > "$log" 2>&1
  code=$?
  grep -E '^(PASS|FAIL|  )' "$log"
  summary=$(grep -E "^$top: [0-9]+ passed, [0-9]+ failed" "$log" | tail -1)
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
    grep -m 5 -E 'ERROR|error' "$log"
    fail "$label exited with $code"
  fi
}

bench rx_queue tb_rx_queue "$seed" \
  "$pkg" "$sync" "$root/rtl/ra_rx_queue.sv" "$units/tb_rx_queue.sv"
bench rx_queue_random_sync tb_rx_queue $((seed + 100)) \
  "$pkg" "$units/ra_sync_random.sv" "$root/rtl/ra_rx_queue.sv" "$units/tb_rx_queue.sv"
bench link_tx tb_link_tx "$seed" \
  "$pkg" "$sync" "$fifo" "$root/rtl/ra_link_tx.sv" "$units/tb_link_tx.sv"
bench link_rx tb_link_rx "$seed" \
  "$pkg" "$sync" "$macro" "$regfile" "$root/rtl/ra_rx_queue.sv" "$root/rtl/ra_read_buffer.sv" \
  "$root/rtl/ra_link_rx.sv" "$units/tb_link_rx.sv"

# Show that the queue test fails on broken queues
# Binary bank pointers must trip the single-step assertion, and lanes written
# without the prefix count must break the order check.
control() {
  label=$1
  broken=$2
  log=$build/run/$label.log
  echo "run control $label"
  if "$root/tools/sim_unit.sh" -o "$build/run/$label" -t tb_rx_queue -s "$seed" \
      "$pkg" "$units/ra_sync_random.sv" "$broken" "$units/tb_rx_queue.sv" > "$log" 2>&1 &&
     grep -q "^tb_rx_queue: [0-9]* passed, 0 failed" "$log"; then
    fail "control $label was not caught"
  else
    pass "control $label caught"
  fi
}

sed -e 's/return value ^ (value >> 1);/return value;/' \
    -e 's/from_gray(read_gray_link\[b\])/read_gray_link[b]/' \
    "$root/rtl/ra_rx_queue.sv" > "$build/run/queue_binary_pointers.sv"
control binary_pointers "$build/run/queue_binary_pointers.sv"

sed -E "s/lane_rank\[([123])\] = count_lanes\(.*\);/lane_rank[\1] = 4'b0001 << \1;/" \
    "$root/rtl/ra_rx_queue.sv" > "$build/run/queue_no_prefix_count.sv"
control no_prefix_count "$build/run/queue_no_prefix_count.sv"

# Show that the link benches fail on broken kept-answer logic
# Each control runs one bench on a copy of one unit with one rule broken.
unit_control() {
  label=$1
  top=$2
  unit=$3
  change=$4
  shift 4
  broken=$build/run/control_$label.sv
  log=$build/run/control_$label.log
  sed -e "$change" "$root/rtl/$unit.sv" > "$broken"
  if cmp -s "$broken" "$root/rtl/$unit.sv"; then
    fail "control $label changed nothing"
    return
  fi
  files=""
  for file in "$@"; do
    case "$file" in
      */$unit.sv) files="$files $broken" ;;
      *) files="$files $file" ;;
    esac
  done
  echo "run control $label"
  if "$root/tools/sim_unit.sh" -o "$build/run/control_$label" -t "$top" -s "$seed" $files > "$log" 2>&1 &&
     grep -q "^$top: [0-9]* passed, 0 failed" "$log"; then
    fail "control $label was not caught"
  else
    pass "control $label caught"
  fi
}

rx_files="$pkg $sync $macro $regfile $root/rtl/ra_rx_queue.sv $root/rtl/ra_read_buffer.sv $root/rtl/ra_link_rx.sv $units/tb_link_rx.sv"
tx_files="$pkg $sync $fifo $root/rtl/ra_link_tx.sv $units/tb_link_tx.sv"
unit_control applied_before_resend tb_link_rx ra_link_rx \
  's/            keep_waiting\[k\] \&\& !keep_claim\[k\]/            !keep_claim[k]/' $rx_files
unit_control applied_twice tb_link_rx ra_link_rx \
  's/ \&\& !keep_claim\[k\] \&\& !keep_claimed\[k\] \&\& !keep_queued\[k\]) begin/) begin/' $rx_files
unit_control level_on_drop tb_link_rx ra_link_rx \
  's/end else if (keep_queued\[k\] \&\& !queue_dropped) begin/end else if (keep_queued[k]) begin/' $rx_files
unit_control waiting_after_drop tb_link_rx ra_link_rx \
  's/^        end else if (keep_queued\[k\]) begin$/        end else if (1'"'"'b0) begin/' $rx_files
unit_control report_beat1 tb_link_tx ra_link_tx \
  's/                       !lnk_tx_flit\[HDR_BEAT_BIT\] \&\&/                       lnk_tx_flit[HDR_BEAT_BIT] \&\&/' $tx_files
unit_control report_held tb_link_tx ra_link_tx \
  's/keep_header_sent = lnk_tx_valid \&\& lnk_tx_ready \&\&/keep_header_sent = lnk_tx_valid \&\&/' $tx_files

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
