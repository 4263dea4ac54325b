#!/bin/bash
# Simulation netlist from a layout database

# usage: scripts/netlist_from_db.sh DATABASE NETLIST [EDIT_SCRIPT]
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: scripts/netlist_from_db.sh DATABASE NETLIST [EDIT_SCRIPT]" >&2
  exit 2
fi
if [ ! -f "$1" ]; then
  echo "netlist_from_db: no database $1" >&2
  exit 1
fi

export NETLIST_DB=$(realpath "$1")
export NETLIST_OUT=$(realpath -m "$2")
export NETLIST_EDIT=""
if [ $# -eq 3 ]; then
  NETLIST_EDIT=$(realpath "$3")
fi
mkdir -p "$(dirname "$NETLIST_OUT")"
rm -f "$NETLIST_OUT"

echo "netlist_from_db: $1 -> $2"
"$root/tools/run_layout.sh" "$root/scripts/write_netlist.tcl" "${NETLIST_OUT%.v}.log"
if [ ! -s "$NETLIST_OUT" ]; then
  echo "netlist_from_db: no netlist written" >&2
  exit 1
fi
