#!/bin/bash
# Unit testbench runner for Poppy

# usage: tools/sim_unit.sh -o BUILD_DIR -t TOP [-s SEED] [-l LIBRARY_FILE]... FILE|+PLUSARG...
# Library files are searched for cells only. The exit code is Poppy's,
# which is 1 after $error, $fatal or a failed assertion.
set -eu

out=""
top=""
seed=1
libraries=()
while getopts "o:t:s:l:" option; do
  case "$option" in
    o) out=$OPTARG ;;
    t) top=$OPTARG ;;
    s) seed=$OPTARG ;;
    l) libraries+=(-v "$OPTARG") ;;
    *) echo "sim_unit.sh: unknown option" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))

if [ -z "$out" ] || [ -z "$top" ] || [ $# -eq 0 ]; then
  echo "usage: tools/sim_unit.sh -o BUILD_DIR -t TOP [-s SEED] [-l LIBRARY_FILE]... FILE|+PLUSARG..." >&2
  exit 2
fi
if ! command -v poppy >/dev/null 2>&1; then
  echo "sim_unit.sh: poppy not found" >&2
  exit 2
fi

files=()
for file in "$@"; do
  case "$file" in
    +*) files+=("$file") ;;
    *) files+=("$(realpath "$file")") ;;
  esac
done
for ((i = 1; i < ${#libraries[@]}; i += 2)); do
  libraries[i]=$(realpath "${libraries[i]}")
done

mkdir -p "$out"
cd "$out"
exec poppy sim --top "$top" --seed "$seed" --timescale 1ns/1ps "${libraries[@]}" "${files[@]}"
