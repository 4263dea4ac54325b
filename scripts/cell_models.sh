#!/bin/bash
# Cell and macro models for netlist simulation

# usage: scripts/cell_models.sh OUT_DIR
# Writes OUT_DIR/models.txt, one model file a line. The kit has models of
# the RVT cells only, so the LVT and SLVT cells take run-time copies of them
# under OUT_DIR with the flavour's name. The function of a cell is the same
# in every flavour, and only delays differ, which these runs leave out.
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)

if [ $# -ne 1 ]; then
  echo "usage: scripts/cell_models.sh OUT_DIR" >&2
  exit 2
fi
out=$1
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
groups="asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_OA_RVT_TT_201020
        asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_SIMPLE_RVT_TT_201020 empty"
mkdir -p "$out"
list=$out/models.txt
: > "$list.new"

# Take the RVT models in place
for group in $groups; do
  if [ ! -f "$cells/$group.v" ]; then
    echo "cell_models: missing $cells/$group.v" >&2
    exit 1
  fi
  echo "$cells/$group.v" >> "$list.new"
done

# Rename copies for the other flavours, without the shared primitives
for flavour in L SL; do
  for group in $groups; do
    copy=$out/${group}_$flavour.v
    awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' "$cells/$group.v" \
      | sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$copy"
    if ! grep -q "_ASAP7_75t_$flavour" "$copy"; then
      echo "cell_models: no $flavour cells in $copy" >&2
      exit 1
    fi
    echo "$copy" >> "$list.new"
  done
done

# Add the project's SRAM models
for macro in fakeram_256x64 fakeram7_128x64 fakeregfile_128x64; do
  if [ ! -f "$root/macros/$macro.sv" ]; then
    echo "cell_models: missing $root/macros/$macro.sv" >&2
    exit 1
  fi
  echo "$root/macros/$macro.sv" >> "$list.new"
done
mv "$list.new" "$list"
echo "cell_models: $(wc -l < "$list") model files listed in $list"
