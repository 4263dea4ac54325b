#!/bin/bash
# Netlist and four-state testbench runner for Poppy

# usage: tools/sim_gate.sh -o BUILD_DIR -t TOP [-s SEED] [-g | -d SCOPE=SDF] [-w SECONDS] [-l LIBRARY_FILE]... FILE|+PLUSARG...
# -g runs a gate-level netlist with the cells' specify blocks off, so every
# cell has zero delay. -d annotates the netlist at SCOPE with the maximum
# delays of SDF instead. Its timing-check violations leave the notifiers at
# rest, so no cell goes unknown, and are written to
# BUILD_DIR/timing_checks.tsv. -w ends the run after that many seconds of
# wall time (exit 124). Otherwise the exit code is Poppy's, which is 1
# after $error, $fatal or a failed assertion. Poppy runs on one thread.
set -eu

out=""
top=""
seed=1
wall=1800
gate=()
libraries=()
sdf=""
while getopts "o:t:s:gd:w:l:" option; do
  case "$option" in
    o) out=$OPTARG ;;
    t) top=$OPTARG ;;
    s) seed=$OPTARG ;;
    g) gate=(-nospecify) ;;
    d) sdf=$OPTARG ;;
    w) wall=$OPTARG ;;
    l) libraries+=(-v "$OPTARG") ;;
    *) echo "sim_gate.sh: unknown option" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))

if [ -z "$out" ] || [ -z "$top" ] || [ $# -eq 0 ]; then
  echo "usage: tools/sim_gate.sh -o BUILD_DIR -t TOP [-s SEED] [-g | -d SCOPE=SDF] [-w SECONDS] [-l LIBRARY_FILE]... FILE|+PLUSARG..." >&2
  exit 2
fi
if ! command -v poppy >/dev/null 2>&1; then
  echo "sim_gate.sh: poppy not found" >&2
  exit 2
fi

files=()
for file in "$@"; do
  case "$file" in
    +*) files+=("$file") ;;
    *)
      if [ ! -f "$file" ]; then
        echo "sim_gate.sh: no file $file" >&2
        exit 2
      fi
      files+=("$(realpath "$file")") ;;
  esac
done
for ((i = 1; i < ${#libraries[@]}; i += 2)); do
  if [ ! -f "${libraries[i]}" ]; then
    echo "sim_gate.sh: no library file ${libraries[i]}" >&2
    exit 2
  fi
  libraries[i]=$(realpath "${libraries[i]}")
done

if [ -n "$sdf" ]; then
  if [ ! -f "${sdf#*=}" ]; then
    echo "sim_gate.sh: no SDF ${sdf#*=}" >&2
    exit 2
  fi
  gate=(-sdf "max:${sdf%%=*}=$(realpath "${sdf#*=}")" +no_notifier -tchk_report timing_checks.tsv)
fi

mkdir -p "$out"
cd "$out"
exec timeout "$wall" poppy sim --top "$top" --seed "$seed" --threads 1 --timescale 1ns/1ps \
  "${gate[@]}" "${libraries[@]}" "${files[@]}"
