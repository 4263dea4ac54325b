#!/bin/bash
# Scan shift simulation of the netlist

# usage: scripts/scan_shift.sh [--sdf SDF] NETLIST CHAINS [BUILD_DIR]
# CHAINS is the chain list that the scan stitching wrote with NETLIST. With
# --sdf the netlist runs with the SDF's delays, and otherwise with none.
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)

# PERIOD_NS and LINK_PERIOD_NS give the periods of the PLL clocks
period=${PERIOD_NS:-0.952}
link_period=${LINK_PERIOD_NS:-0.714}
periods=("+period_ns=$period" "+link_period_ns=$link_period")

timing=(-g)
if [ "${1:-}" = "--sdf" ] && [ $# -ge 2 ]; then
  timing=(-d "tb_scan_shift.dut=$2")
  shift 2
fi
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: scripts/scan_shift.sh [--sdf SDF] NETLIST CHAINS [BUILD_DIR]" >&2
  exit 2
fi
netlist=$1
chains=$2
build=$(realpath -m "${3:-build/sims/scan_shift}")
for file in "$netlist" "$chains"; do
  if [ ! -f "$file" ]; then
    echo "scan_shift: no file $file" >&2
    exit 1
  fi
done
mkdir -p "$build"

# Check the chain list against the netlist and tabulate it
echo "scan_shift: reading $chains"
python3 "$root/scripts/chain_table.py" "$chains" "$netlist" "$build/chains.txt"

# Gather the cell and macro models
"$root/scripts/cell_models.sh" "$build/models"
libraries=()
while read -r model; do
  libraries+=(-l "$model")
done < "$build/models/models.txt"

# Shift every chain
rm -f "$build/run/timing_checks.tsv"
echo "scan_shift: simulating $netlist at agent_clk $period ns and link_clk $link_period ns, log in $build/sim.log"
status=0
"$root/tools/sim_gate.sh" -o "$build/run" -t tb_scan_shift "${timing[@]}" -w 1200 "${libraries[@]}" \
  "$root/tests/netlist/tb_scan_shift.sv" "$netlist" "+chains=$build/chains.txt" "${periods[@]}" \
  > "$build/sim.log" 2>&1 || status=$?
grep -E '^(scan shift|chain|SCAN SHIFT|FATAL)' "$build/sim.log" || true
if [ -f "$build/run/timing_checks.tsv" ]; then
  echo "scan_shift: $(($(wc -l < "$build/run/timing_checks.tsv") - 1)) timing-check rows in $build/run/timing_checks.tsv, not judged"
fi
if [ $status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$build/sim.log"; then
  echo "scan_shift: FAIL (simulator exit $status, see $build/sim.log)"
  exit 1
fi
echo "scan_shift: PASS"
