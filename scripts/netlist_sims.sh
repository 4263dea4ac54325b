#!/bin/bash
# Netlist simulations: scan shift, reset, OCC capture

# usage: scripts/netlist_sims.sh [--bad] [NETLIST CHAINS]
# Without a netlist, the final netlist of the flow is taken where it exists,
# or else one is written from the latest layout database. --bad runs each
# check on its bad netlist from tests/cases instead, where each must fail.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

bad=no
if [ "${1:-}" = "--bad" ]; then
  bad=yes
  shift
fi
build=build/sims
flow=${FLOW_DIR:-build/flow}
mkdir -p "$build"

# Pick the layout database and the chain list of the same run
database=$flow/final/vervain_ra.odb
[ -f "$database" ] || database=$flow/cts/vervain_ra.odb
chains=$build/netlist/chains.tsv
if [ $# -eq 2 ]; then
  netlist=$1
  chains=$2
elif [ $# -eq 0 ]; then
  if [ ! -f "$flow/scan_stitch/chains.tsv" ]; then
    echo "netlist_sims: no chain list $flow/scan_stitch/chains.tsv"
    exit 1
  fi
  mkdir -p "$build/netlist"
  cp "$flow/scan_stitch/chains.tsv" "$chains"
  if [ -f "$flow/final/vervain_ra.v" ]; then
    netlist=$flow/final/vervain_ra.v
  else
    netlist=$build/netlist/vervain_ra.v
    scripts/netlist_from_db.sh "$database" "$netlist" > "$build/netlist/write.log" 2>&1 || {
      echo "netlist_sims: no netlist written from $database, see $build/netlist/write.log"
      exit 1
    }
  fi
else
  echo "usage: scripts/netlist_sims.sh [--bad] [NETLIST CHAINS]" >&2
  exit 2
fi
echo "netlist_sims: $netlist with $chains"

passed=0
failed=0
record() {
  local name=$1
  local outcome=$2
  if [ "$outcome" = pass ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name"
  fi
}

if [ $bad = no ]; then
  # Run each check on the netlist, and the reset check on the RTL
  for check in scan_shift occ_capture; do
    if scripts/$check.sh "$netlist" "$chains" "$build/$check"; then
      record "$check" pass
    else
      record "$check" fail
    fi
  done
  for design in "$netlist" --rtl; do
    name=reset_x_netlist
    [ "$design" = --rtl ] && name=reset_x_rtl
    if scripts/reset_x.sh "$design" "$build/$name"; then
      record "$name" pass
    else
      record "$name" fail
    fi
  done
else
  # Write each bad netlist from the database, then expect its check to fail
  export SCAN_CHAINS=$chains
  for case in scan_chain_skip:scan_shift occ_pll_gate_open:occ_capture reset_ack_undriven:reset_x; do
    edit=${case%%:*}
    check=${case##*:}
    bad_netlist=$build/bad/$edit.v
    if ! scripts/netlist_from_db.sh "$database" "$bad_netlist" "tests/cases/$edit.tcl" > "$build/bad/$edit.log" 2>&1; then
      echo "netlist_sims: no bad netlist for $edit, see $build/bad/$edit.log"
      record "$check on $edit" fail
      continue
    fi
    if [ "$check" = reset_x ]; then
      arguments=("$bad_netlist" "$build/bad/$check")
    else
      arguments=("$bad_netlist" "$chains" "$build/bad/$check")
    fi
    scripts/$check.sh "${arguments[@]}" > "$build/bad/$check.log" 2>&1
    status=$?
    grep -E '^(chain .*differ|ERROR|.*unknown [1-9])' "$build/bad/$check.log" | head -8
    if [ $status -ne 0 ] && grep -q "^$check: FAIL" "$build/bad/$check.log"; then
      record "$check fails on $edit" pass
    else
      record "$check fails on $edit" fail
    fi
  done
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
