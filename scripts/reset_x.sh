#!/bin/bash
# Four-state reset simulation: control outputs known after reset

# usage: scripts/reset_x.sh NETLIST|--rtl [BUILD_DIR]
# --rtl runs the RTL of design.json in place of a netlist.
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)

# PERIOD_NS and LINK_PERIOD_NS give the periods of the PLL clocks
period=${PERIOD_NS:-0.952}
link_period=${LINK_PERIOD_NS:-0.714}
periods=("+period_ns=$period" "+link_period_ns=$link_period")

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: scripts/reset_x.sh NETLIST|--rtl [BUILD_DIR]" >&2
  exit 2
fi
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
design=()
gate=()
libraries=()
if [ "$1" = "--rtl" ]; then
  build=$(realpath -m "${2:-build/sims/reset_x_rtl}")

  # The RTL holds kit cells in its clock wrappers, and the SRAM models
  mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
  for index in "${!design[@]}"; do
    design[index]=$root/${design[index]}
  done
  for model in "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
               "$root"/macros/*.sv; do
    libraries+=(-l "$model")
  done
  label="the RTL"
else
  netlist=$1
  build=$(realpath -m "${2:-build/sims/reset_x_netlist}")
  if [ ! -f "$netlist" ]; then
    echo "reset_x: no netlist $netlist" >&2
    exit 1
  fi
  design=("$netlist")
  gate=(-g)
  "$root/scripts/cell_models.sh" "$build/models"
  while read -r model; do
    libraries+=(-l "$model")
  done < "$build/models/models.txt"
  label=$netlist
fi
for file in "${design[@]}"; do
  if [ ! -f "$file" ]; then
    echo "reset_x: no design file $file" >&2
    exit 1
  fi
done
mkdir -p "$build"

# Reset from an unknown state, then each reset alone
echo "reset_x: simulating $label at agent_clk $period ns and link_clk $link_period ns, log in $build/sim.log"
status=0
"$root/tools/sim_gate.sh" -o "$build/run" -t tb_reset_x "${gate[@]}" -w 1200 "${libraries[@]}" \
  "+incdir+$root/tests/netlist" "$root/tests/netlist/tb_reset_x.sv" "${design[@]}" "${periods[@]}" \
  > "$build/sim.log" 2>&1 || status=$?
grep -E '^(reset x|note|RESET X|ERROR|FATAL|.*(known|unknown|reset for|high in reset| is ))' "$build/sim.log" || true
if [ $status -ne 0 ] || ! grep -q '^RESET X PASS' "$build/sim.log"; then
  echo "reset_x: FAIL (simulator exit $status, see $build/sim.log)"
  exit 1
fi
echo "reset_x: PASS"
