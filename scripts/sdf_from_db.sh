#!/bin/bash
# Simulation delays from a layout database

# usage: scripts/sdf_from_db.sh DATABASE SDF [slow|fast [SPEF]]
# The delays are those of the given corner (slow unless given), with the
# wires of SPEF, or else wires estimated from the placement.
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)

if [ $# -lt 2 ] || [ $# -gt 4 ]; then
  echo "usage: scripts/sdf_from_db.sh DATABASE SDF [slow|fast [SPEF]]" >&2
  exit 2
fi
if [ ! -f "$1" ]; then
  echo "sdf_from_db: no database $1" >&2
  exit 1
fi

export NETLIST_DB=$(realpath "$1")
export NETLIST_SDF=$(realpath -m "$2")
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_DIR=${FLOW_DIR:-build/flow}
export FLOW_THREADS=1
export NETLIST_CORNER=${3:-slow}
export NETLIST_SPEF=""
if [ $# -eq 4 ]; then
  if [ ! -f "$4" ]; then
    echo "sdf_from_db: no SPEF $4" >&2
    exit 1
  fi
  NETLIST_SPEF=$(realpath "$4")
fi
mkdir -p "$(dirname "$NETLIST_SDF")"
rm -f "$NETLIST_SDF"

echo "sdf_from_db: $1 -> $2 at the $NETLIST_CORNER corner"
"$root/tools/run_layout.sh" "$root/scripts/write_sdf.tcl" "${NETLIST_SDF%.sdf}_sdf.log"
if [ ! -s "$NETLIST_SDF" ]; then
  echo "sdf_from_db: no SDF written" >&2
  exit 1
fi
