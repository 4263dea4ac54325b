#!/bin/bash
# Structural check of the read path

# Usage: check_structure.sh OUT [DIR], where DIR/rtl holds patched copies
# of RTL files that replace those of rtl/.
set -euo pipefail

out=$1
override=${2:-}
mkdir -p "$out"

# Take the design's files, with the patched copies in their place
files=""
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  if [ -n "$override" ] && [ -f "$override/$file" ]; then
    echo "structure: $file from $override"
    file=$override/$file
  fi
  files="$files $file"
done

# Check the cone of register file 1 in the whole design
echo "structure: cone of ren_in of register file 1 in vervain_ra"
yosys -q -l "$out/design.log" -p "
  read_verilog -lib tests/formal/kit_cells.v
  read_slang --ignore-assertions --top vervain_ra \
    --blackboxed-module fakeregfile_128x64 --blackboxed-module fakeram_256x64 --blackboxed-module fakeram7_128x64 \
    $files macros/fakeregfile_128x64.sv macros/fakeram_256x64.sv macros/fakeram7_128x64.sv
  hierarchy -top vervain_ra
  proc
  opt_clean
  write_json $out/design.json
  script tests/formal/read_path_structure.ys
  select -write $out/cone.txt @cone
"

# Check the nets that the proof's top joins as the design does
python3 tests/formal/check_read_path_nets.py "$out/design.json"
echo "structure: PASS"
