#!/bin/bash
# OCC load-capture-unload simulation of the netlist

# usage: scripts/occ_capture.sh [--sdf SDF] NETLIST CHAINS [BUILD_DIR]
# CHAINS is the chain list that the scan stitching wrote with NETLIST. The
# run starts in functional mode and enters test mode under reset. The OCCs
# then capture eight times, each with the scan_en fall moved against the
# PLL clocks, and every shift between takes as many pulses as the longest
# chain. With --sdf the netlist runs with the SDF's delays, and each pulse
# may differ from its source's high time by 20 ps or 5% of that time,
# whichever is larger, which covers the difference between rise and fall
# delays through the OCC and the tree. Without it every cell has zero delay
# and the limit is 1 ps. The sequence runs twice, with scan_in held and
# with every scan_in port toggled while scan_en is low. The toggled run
# must unload exactly what the held run did, and neither may unload an
# unknown bit.
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)

# PERIOD_NS and LINK_PERIOD_NS give the periods of the PLL clocks
period=${PERIOD_NS:-0.952}
link_period=${LINK_PERIOD_NS:-0.714}
periods=("+period_ns=$period" "+link_period_ns=$link_period")

timing=(-g)
tolerance=1
share=0
mode=+zero_delay
if [ "${1:-}" = "--sdf" ] && [ $# -ge 2 ]; then
  timing=(-d "tb_occ_capture.dut=$2")
  mode=+timed
  tolerance=20
  share=5
  shift 2
fi
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: scripts/occ_capture.sh [--sdf SDF] NETLIST CHAINS [BUILD_DIR]" >&2
  exit 2
fi
netlist=$1
chains=$2
build=$(realpath -m "${3:-build/sims/occ_capture}")
for file in "$netlist" "$chains"; do
  if [ ! -f "$file" ]; then
    echo "occ_capture: no file $file" >&2
    exit 1
  fi
done
mkdir -p "$build"

# Name the watched clock pins: each OCC's and the switch's output, and a
# leaf flop of each tree from the chain list
echo "occ_capture: reading $chains"
python3 "$root/scripts/chain_table.py" "$chains" "$netlist" "$build/chains.txt" --probes "$build/leaves.svh"
{
  echo 'assign occ_out[0] = dut.\u_occ_agent/u_clock_or/u_or .Y;'
  echo 'assign occ_out[1] = dut.\u_occ_link/u_clock_or/u_or .Y;'
  echo 'assign occ_out[2] = dut.\u_cfg_clock_switch/u_clock_or/u_or .Y;'
  cat "$build/leaves.svh"
} > "$build/occ_probes.svh"
for instance in 'u_occ_agent/u_clock_or/u_or' 'u_occ_link/u_clock_or/u_or' 'u_cfg_clock_switch/u_clock_or/u_or'; do
  if ! grep -q -F "\\$instance " "$netlist"; then
    echo "occ_capture: no instance $instance in $netlist" >&2
    exit 1
  fi
done

captures=8
shifts=$(awk '$2 > longest {longest = $2} END {print longest}' "$build/chains.txt")

# Gather the cell and macro models
"$root/scripts/cell_models.sh" "$build/models"
libraries=()
while read -r model; do
  libraries+=(-l "$model")
done < "$build/models/models.txt"

# Run the sequence once and show its summary
simulate() {
  local name=$1
  local label=$2
  shift 2
  local status=0
  rm -f "$build/$name/timing_checks.tsv"
  echo "occ_capture: simulating $netlist, $label, agent_clk $period ns and link_clk $link_period ns, log in $build/sim_$name.log"
  "$root/tools/sim_gate.sh" -o "$build/$name" -t tb_occ_capture "${timing[@]}" -w 1200 "${libraries[@]}" \
    "+incdir+$build" "+incdir+$root/tests/netlist" \
    "$root/tests/netlist/tb_occ_capture.sv" "$netlist" "+shifts=$shifts" "+captures=$captures" "+tolerance_ps=$tolerance" "+tolerance_percent=$share" "$mode" \
    "${periods[@]}" "$@" > "$build/sim_$name.log" 2>&1 || status=$?
  grep -E '^(occ capture|OCC|ERROR|FATAL|unload|.*(pulses|widths|runt|unknown))' "$build/sim_$name.log" || true
  if [ -f "$build/$name/timing_checks.tsv" ]; then
    echo "occ_capture: $(($(wc -l < "$build/$name/timing_checks.tsv") - 1)) timing-check rows in $build/$name/timing_checks.tsv, not judged"
  fi
  if [ $status -ne 0 ] || ! grep -q '^OCC CAPTURE PASS' "$build/sim_$name.log"; then
    echo "occ_capture: $name run failed (simulator exit $status, see $build/sim_$name.log)"
    return 1
  fi
}

# Record the held run's unload, compare the toggled run's with it, then
# name the source of every unknown bit in either
rm -f "$build/unload_held.txt" "$build/unload_toggled.txt"
if ! simulate held "scan_in held" "+unload_record=$build/unload_held.txt"; then
  echo "occ_capture: FAIL"
  exit 1
fi
result=PASS
simulate toggled "scan_in toggled" "+unload_reference=$build/unload_held.txt" \
  "+unload_record=$build/unload_toggled.txt" || result=FAIL
records=("held=$build/unload_held.txt")
[ -f "$build/unload_toggled.txt" ] && records+=("toggled=$build/unload_toggled.txt")
python3 "$root/scripts/unload_unknowns.py" "$chains" "$shifts" "$build/unknown_bits.tsv" "${records[@]}" || result=FAIL
echo "occ_capture: $result"
[ $result = PASS ]
