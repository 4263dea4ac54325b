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
# and the limit is 1 ps. The sequence runs three times. The first run holds
# scan_in and leaves the SRAMs as the sequence writes them, and its unknown
# unload bits are listed with their flops. The second also holds scan_in
# and sets every SRAM word and read port before each capture, and must
# unload no unknown bit and agree with the first on every bit that the
# first knows. The third does the same with every scan_in port toggled
# while scan_en is low, and must unload exactly what the second did.
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)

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

# List the SRAM macros with the read port of their models, and write the
# task that sets their words
echo "occ_capture: finding the SRAM macros in $netlist"
: > "$build/srams.txt"
for model in "$root"/macros/*.sv; do
  module=$(awk '/^module /{print $2; exit}' "$model")
  port=$(awk '/output +reg/{sub(/,$/, "", $NF); print $NF; exit}' "$model")
  if [ -z "$module" ] || [ -z "$port" ] || ! grep -q -E 'reg .* memory *\[' "$model"; then
    echo "occ_capture: no module, registered read port or memory array in $model" >&2
    exit 1
  fi
  awk -v module="$module" -v port="$port" '$1 == module {print $2, port}' "$netlist" >> "$build/srams.txt"
done
if [ ! -s "$build/srams.txt" ]; then
  echo "occ_capture: no SRAM macro of macros/ in $netlist" >&2
  exit 1
fi
{
  echo "localparam int SRAMS = $(wc -l < "$build/srams.txt");"
  echo 'task automatic fill_srams(int capture);'
  while read -r instance port; do
    echo "  for (int word = 0; word < \$size(dut.$instance .memory); word++) dut.$instance .memory[word] = fill_word(capture, word);"
    echo "  dut.$instance .$port = fill_word(capture, -1);"
  done < "$build/srams.txt"
  echo 'endtask'
} > "$build/occ_srams.svh"
echo "occ_capture: $(wc -l < "$build/srams.txt") SRAM macros, listed in $build/srams.txt"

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
  echo "occ_capture: simulating $netlist, $label, log in $build/sim_$name.log"
  "$root/tools/sim_gate.sh" -o "$build/$name" -t tb_occ_capture "${timing[@]}" -w 1200 "${libraries[@]}" \
    "+incdir+$build" "+incdir+$root/tests/netlist" \
    "$root/tests/netlist/tb_occ_capture.sv" "$netlist" "+shifts=$shifts" "+captures=$captures" "+tolerance_ps=$tolerance" "+tolerance_percent=$share" "$mode" \
    "$@" > "$build/sim_$name.log" 2>&1 || status=$?
  grep -E '^(occ capture|OCC|ERROR|unload|.*(pulses|widths|runt|unknown))' "$build/sim_$name.log" || true
  if [ -f "$build/$name/timing_checks.tsv" ]; then
    echo "occ_capture: $(($(wc -l < "$build/$name/timing_checks.tsv") - 1)) timing-check rows in $build/$name/timing_checks.tsv, not judged"
  fi
  if [ $status -ne 0 ] || ! grep -q '^OCC CAPTURE PASS' "$build/sim_$name.log"; then
    echo "occ_capture: $name run failed (simulator exit $status, see $build/sim_$name.log)"
    return 1
  fi
}

# Record the held runs' unloads first, since the toggled run compares with
# the second, and name the source of every unknown bit in between
rm -f "$build/unload_held.txt" "$build/unload_filled.txt"
if ! simulate held "scan_in held" "+unload_record=$build/unload_held.txt" ||
   ! simulate filled "scan_in held, SRAM words set" +sram_fill "+unload_record=$build/unload_filled.txt" ||
   ! python3 "$root/scripts/unload_unknowns.py" "$build/unload_held.txt" "$build/unload_filled.txt" "$chains" \
       "$shifts" "$build/unknown_bits.tsv" ||
   ! simulate toggled "scan_in toggled, SRAM words set" +sram_fill "+unload_reference=$build/unload_filled.txt"; then
  echo "occ_capture: FAIL"
  exit 1
fi
echo "occ_capture: PASS"
