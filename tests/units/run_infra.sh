#!/bin/bash
# Infrastructure unit tests

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/infra/units}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
simulate=$root/tools/sim_unit.sh

passed=0
failed=0
failures=()

mkdir -p "$build"
cd "$root" || exit 1

libraries=(
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
)

record() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name (log: $build/$name.log)"
  fi
}

# Check that the tools and the cell models are there
for tool in verilator; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
for library in "${libraries[@]}"; do
  if [ ! -f "$library" ]; then
    echo "FAIL cell models not found: $library"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Lint each file as its own top
lint_tops=(
  rtl/ra_clock_gate.sv
  rtl/ra_clock_or.sv
  rtl/ra_sync.sv
  rtl/ra_reset_sync.sv
  rtl/ra_occ_sync.sv
  rtl/ra_occ.sv
  rtl/ra_clock_switch.sv
  rtl/ra_async_fifo.sv
  rtl/ra_sram_256x64.sv
  rtl/ra_sram_128x64.sv
  rtl/ra_regfile_128x64.sv
  rtl/ra_reg_port.sv
  macros/fakeram_256x64.sv
  macros/fakeram7_128x64.sv
  macros/fakeregfile_128x64.sv
)
library_options=()
for library in "${libraries[@]}"; do
  library_options+=(-v "$library")
done
for file in "${lint_tops[@]}"; do
  top=$(basename "$file" .sv)
  name=lint_$top
  echo "lint $file"
  verilator --lint-only -Wall -Wno-SPECIFYIGN --timing --timescale 1ns/1ps \
    tests/units/lint.vlt -y rtl -y macros +libext+.sv "${library_options[@]}" \
    --top-module "$top" "$file" > "$build/$name.log" 2>&1
  record "$name" $?
done

# Run one testbench in the simulator; it must end with its pass line
simulation() {
  local name=$1
  local top=$2
  local seed=$3
  shift 3
  local library_arguments=()
  for library in "${libraries[@]}"; do
    library_arguments+=(-l "$library")
  done
  echo "simulate $top, seed $seed"
  "$simulate" -o "$build/$name" -t "$top" -s "$seed" "${library_arguments[@]}" "$@" "+seed=$seed" > "$build/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && ! grep -q "^TEST PASS $top" "$build/$name.log"; then
    status=1
  fi
  if grep -q "TEST FAIL" "$build/$name.log"; then
    status=1
  fi
  record "$name" $status
}

sync_files=(tests/units/tb_ra_sync.sv rtl/ra_sync.sv rtl/ra_reset_sync.sv)
occ_files=(tests/units/tb_ra_occ.sv rtl/ra_occ.sv rtl/ra_occ_sync.sv rtl/ra_clock_gate.sv rtl/ra_clock_or.sv rtl/ra_clock_switch.sv)
fifo_files=(tests/units/tb_ra_async_fifo.sv rtl/ra_async_fifo.sv rtl/ra_sync.sv)
memory_files=(tests/units/tb_ra_memories.sv rtl/ra_sram_256x64.sv rtl/ra_sram_128x64.sv rtl/ra_regfile_128x64.sv macros/fakeram_256x64.sv macros/fakeram7_128x64.sv macros/fakeregfile_128x64.sv)
register_files=(tests/units/tb_ra_reg_port.sv rtl/ra_reg_port.sv rtl/ra_sync.sv rtl/ra_reset_sync.sv)

simulation sim_sync tb_ra_sync 1 "${sync_files[@]}"
for seed in 1 2 3; do
  simulation "sim_occ_$seed" tb_ra_occ "$seed" "${occ_files[@]}"
done
for seed in 1 2 3 4; do
  simulation "sim_async_fifo_$seed" tb_ra_async_fifo "$seed" "${fifo_files[@]}"
done

# Repeat the crossings with a synchronizer that resolves late changes at random
random_fifo_files=(tests/units/tb_ra_async_fifo.sv rtl/ra_async_fifo.sv tests/units/ra_sync_random.sv)
random_register_files=(tests/units/tb_ra_reg_port.sv rtl/ra_reg_port.sv tests/units/ra_sync_random.sv rtl/ra_reset_sync.sv)
for seed in 5 6; do
  simulation "sim_async_fifo_random_$seed" tb_ra_async_fifo "$seed" "${random_fifo_files[@]}"
done
simulation sim_reg_port_random_5 tb_ra_reg_port 5 "${random_register_files[@]}"
simulation sim_memories tb_ra_memories 1 "${memory_files[@]}"
for seed in 1 2 3; do
  simulation "sim_reg_port_$seed" tb_ra_reg_port "$seed" "${register_files[@]}"
done
simulation sim_reg_port_slow tb_ra_reg_port 4 "${register_files[@]}" +agent_period_ps=7000 +link_period_ps=9000

# Run the memory models in Verilator as well
name=verilator_memories
echo "verilate tb_ra_memories"
rm -rf "$build/$name"
if verilator --binary --timing --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -Mdir "$build/$name" --top-module tb_ra_memories "${memory_files[@]}" > "$build/$name.log" 2>&1 \
  && "$build/$name/Vtb_ra_memories" >> "$build/$name.log" 2>&1 \
  && grep -q "^TEST PASS tb_ra_memories" "$build/$name.log"; then
  record "$name" 0
else
  record "$name" 1
fi

# Show that the benches fail on broken copies of the designs
broken() {
  local name=$1
  local file=$2
  local change=$3
  local top=$4
  shift 4
  local folder=$build/$name/source
  rm -rf "$folder"
  mkdir -p "$folder"
  cp "$file" "$folder/"
  sed -i "$change" "$folder/$(basename "$file")"
  echo "break $file for $top"
  if cmp -s "$file" "$folder/$(basename "$file")"; then
    echo "the change to $file matched nothing" > "$build/$name.log"
    record "$name" 1
    return
  fi
  local files=()
  for source in "$@"; do
    if [ "$source" = "$file" ]; then
      files+=("$folder/$(basename "$file")")
    else
      files+=("$source")
    fi
  done
  local library_arguments=()
  for library in "${libraries[@]}"; do
    library_arguments+=(-l "$library")
  done
  "$simulate" -o "$build/$name" -t "$top" -s 1 "${library_arguments[@]}" "${files[@]}" +seed=1 > "$build/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || ! grep -q "^TEST PASS $top" "$build/$name.log"; then
    record "$name" 0
  else
    echo "the bench passed a broken design" >> "$build/$name.log"
    record "$name" 1
  fi
}

broken broken_occ_three_pulses rtl/ra_occ.sv "s/COUNT_W'(WAIT_CYCLES - 2)/COUNT_W'(WAIT_CYCLES - 3)/" tb_ra_occ "${occ_files[@]}"
broken broken_fifo_binary_pointer rtl/ra_async_fifo.sv "s/write_gray    <= to_gray(write_pointer + 1'b1);/write_gray    <= write_pointer + 1'b1;/; /assert property/d" tb_ra_async_fifo "${random_fifo_files[@]}"
broken broken_reg_port_no_wait rtl/ra_reg_port.sv "s/if (!agent_busy) begin/if (1'b1) begin/" tb_ra_reg_port "${register_files[@]}" +agent_period_ps=7000 +link_period_ps=9000
broken broken_sram_or_write macros/fakeram7_128x64.sv "s/memory\[addr_in\] <= wd_in;/memory[addr_in] <= wd_in | memory[addr_in];/" tb_ra_memories "${memory_files[@]}"

for failure in "${failures[@]}"; do
  echo "missed: $failure"
done
echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  exit 1
fi
