#!/bin/bash
# Model check run
#
# check.sh NAME MODEL EXPECT [CONSTANT=VALUE ...]
#
# EXPECT is "pass", or "fail:TEXT" where TEXT must be part of a reported
# error. The run fails when the verifier cannot be built, runs past its
# time limit, or gives another result than expected.

set -o pipefail

name=$1
model=$2
expect=$3
shift 3

build=${BUILD:?BUILD must name the build folder}
threads=${THREADS:-8}
limit=${LIMIT:-300}
mkdir -p "$build"
log=$build/$name.log
result=$build/$name.result
rm -f "$result" "$build/$name.trace"

fail() {
  echo "$name: FAIL ($1)"
  printf '%s\tFAIL\t%s\t%s\t%s\n' "$name" "${states:--}" "${seconds:--}" "$1" > "$result"
  exit 1
}

# Set the constants of this run
source=$build/$name.m
cp "$model" "$source"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if [ "$(grep -c "^  $constant: " "$source")" != 1 ]; then
    fail "constant $constant not found once in $model"
  fi
  sed -i "s/^  $constant: .*/  $constant: $value;/" "$source"
done

# Message models stop at a state without successors; the pipeline ticks,
# so a state whose only successor is itself counts as a deadlock there.
case $(basename "$model") in
  pipeline.m) deadlock=stuttering; kind=pipeline ;;
  pipeline_built.m) deadlock=stuttering; kind=built ;;
  *) deadlock=stuck; kind=message ;;
esac
max_errors=1
case $expect in
  fail:*) max_errors=${MAX_ERRORS:-1} ;;
esac

echo "$name: generating the verifier"
rumur --threads "$threads" --deadlock-detection "$deadlock" --max-errors "$max_errors" \
  --colour off --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1 \
  || fail "rumur failed, see $build/$name.rumur.log"
start=$(date +%s)
gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1 \
  || fail "compile failed, see $build/$name.cc.log"
compiled=$(date +%s)

echo "$name: checking ($threads threads, limit $limit s)"
timeout "$limit" stdbuf -oL "$build/$name" > "$log" 2>&1
status=$?
finished=$(date +%s)
seconds=$((finished - compiled))
states=$(sed -n 's/^\s*\([0-9][0-9]*\) states, .*/\1/p' "$log" | tail -1)
[ $status = 124 ] && fail "time limit of $limit s reached"
grep -q "State Space Explored" "$log" || fail "verifier ended without a summary, see $log"

case $expect in
  pass)
    [ $status = 0 ] && grep -q "No error found" "$log" \
      || fail "$(grep -m1 -A2 'error trace for the error' "$log" | tail -1 | sed 's/^\s*//')$(grep -m1 'not hit' "$log" | sed 's/^\s*/ /')"
    outcome="pass"
    ;;
  fail:*)
    text=${expect#fail:}
    [ $status != 0 ] || fail "expected \"$text\", found no error"
    errors=$(grep -A2 'error trace for the error' "$log")
    grep -qF "$text" <<< "$errors" \
      || fail "expected \"$text\", found $(grep -m1 -A2 'error trace for the error' "$log" | tail -1 | sed 's/^\s*//')"
    python3 "$(dirname "$0")/condense.py" "$kind" "$log" "$text" > "$build/$name.trace" \
      || fail "trace could not be condensed"
    outcome="fails as expected: $text"
    ;;
  *)
    fail "unknown expectation $expect"
    ;;
esac

echo "$name: $outcome ($states states, $seconds s, compile $((compiled - start)) s)"
printf '%s\tPASS\t%s\t%s\t%s\n' "$name" "$states" "$seconds" "$outcome" > "$result"
