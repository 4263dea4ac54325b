#!/bin/bash
# Netlist simulations: scan shift, reset, OCC capture

# usage: scripts/netlist_sims.sh [--bad] [NETLIST CHAINS [DATABASE]]
# Without a netlist, the final netlist of the flow is taken where it exists,
# or else one is written from the latest layout database. The timed runs
# take their delays from DATABASE, or from that layout database with the
# final parasitics where they exist, and are skipped when a netlist is given
# without a database. --bad runs each check on its
# bad netlist from tests/cases instead, where each must fail. Outputs go to
# SIMS_DIR (build/sims unless set). PERIOD_NS and LINK_PERIOD_NS give the
# periods of agent_clk and link_clk (0.952 and 0.714 ns unless set).
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

bad=no
if [ "${1:-}" = "--bad" ]; then
  bad=yes
  shift
fi
build=${SIMS_DIR:-build/sims}
flow=${FLOW_DIR:-build/flow}
snapshot=$build/netlist
mkdir -p "$snapshot" "$build/bad"

# Copy the latest database and its chain list, so a flow run that starts
# meanwhile changes neither
latest=$flow/final/vervain_ra.odb
[ -f "$latest" ] || latest=$flow/cts/vervain_ra.odb
database=""
spef=""
if [ $# -eq 0 ]; then
  for file in "$latest" "$flow/scan_stitch/chains.tsv"; do
    if [ ! -f "$file" ]; then
      echo "netlist_sims: no $file"
      exit 1
    fi
  done
  cp "$latest" "$snapshot/vervain_ra.odb"
  cp "$flow/scan_stitch/chains.tsv" "$snapshot/chains.tsv"
  if [ "$latest" = "$flow/final/vervain_ra.odb" ] && [ -f "$flow/final/vervain_ra.spef" ]; then
    cp "$flow/final/vervain_ra.spef" "$snapshot/vervain_ra.spef"
    spef=$snapshot/vervain_ra.spef
  fi
  database=$snapshot/vervain_ra.odb
  chains=$snapshot/chains.tsv
  if [ -f "$flow/final/vervain_ra.v" ]; then
    cp "$flow/final/vervain_ra.v" "$snapshot/vervain_ra.v"
    netlist=$snapshot/vervain_ra.v
  else
    netlist=$snapshot/vervain_ra.v
    if ! scripts/netlist_from_db.sh "$database" "$netlist" > "$snapshot/write.log" 2>&1; then
      echo "netlist_sims: no netlist written from $latest, see $snapshot/write.log"
      exit 1
    fi
  fi
  echo "netlist_sims: $netlist and its delays from $latest ${spef:+with $spef }(copied), chains from $flow/scan_stitch/chains.tsv"
elif [ $# -eq 2 ] || [ $# -eq 3 ]; then
  netlist=$1
  chains=$2
  database=${3:-}
  echo "netlist_sims: $netlist with $chains"
else
  echo "usage: scripts/netlist_sims.sh [--bad] [NETLIST CHAINS [DATABASE]]" >&2
  exit 2
fi

echo "netlist_sims: agent_clk ${PERIOD_NS:-0.952} ns, link_clk ${LINK_PERIOD_NS:-0.714} ns"
passed=0
failed=0
skipped=0
record() {
  case "$2" in
    pass) passed=$((passed + 1)); echo "PASS $1" ;;
    skip) skipped=$((skipped + 1)); echo "SKIP $1: $3" ;;
    *) failed=$((failed + 1)); echo "FAIL $1" ;;
  esac
}
run() {
  local name=$1
  shift
  echo "netlist_sims: $name"
  if "$@"; then
    record "$name" pass
  else
    record "$name" fail
  fi
}

if [ $bad = no ]; then
  # Zero-delay runs, and the reset run on the RTL
  run scan_shift scripts/scan_shift.sh "$netlist" "$chains" "$build/scan_shift"
  run occ_capture scripts/occ_capture.sh "$netlist" "$chains" "$build/occ_capture"
  run reset_x_netlist scripts/reset_x.sh "$netlist" "$build/reset_x_netlist"
  run reset_x_rtl scripts/reset_x.sh --rtl "$build/reset_x_rtl"

  # Timed runs at the slow and fast corners
  for corner in slow fast; do
    names="scan_shift_$corner occ_capture_$corner"
    if [ -z "$database" ]; then
      for name in $names; do
        record "$name" skip "no layout database given for the delays"
      done
      continue
    fi
    sdf=$build/sdf/vervain_ra_$corner.sdf
    if ! scripts/sdf_from_db.sh "$database" "$sdf" "$corner" $spef > "$build/sdf_$corner.log" 2>&1; then
      echo "netlist_sims: no SDF written, see $build/sdf_$corner.log"
      for name in $names; do
        record "$name" fail
      done
      continue
    fi
    run "scan_shift_$corner" scripts/scan_shift.sh --sdf "$sdf" "$netlist" "$chains" "$build/scan_shift_$corner"
    run "occ_capture_$corner" scripts/occ_capture.sh --sdf "$sdf" "$netlist" "$chains" "$build/occ_capture_$corner"
  done
else
  # Write each bad netlist from the database, then expect its check to fail
  if [ -z "$database" ]; then
    echo "netlist_sims: the bad netlists need a layout database"
    exit 1
  fi
  export SCAN_CHAINS=$chains
  for case in scan_chain_skip:scan_shift occ_pll_gate_open:occ_capture scan_enable_tied_high:occ_capture \
              capture_d_undriven:occ_capture reset_ack_undriven:reset_x reset_ready_tied_high:reset_x; do
    edit=${case%%:*}
    check=${case##*:}
    bad_netlist=$build/bad/$edit.v
    if ! scripts/netlist_from_db.sh "$database" "$bad_netlist" "tests/cases/$edit.tcl" > "$build/bad/$edit.log" 2>&1; then
      echo "netlist_sims: no bad netlist for $edit, see $build/bad/$edit.log"
      record "$check fails on $edit" fail
      continue
    fi
    if [ "$check" = reset_x ]; then
      arguments=("$bad_netlist" "$build/bad/${check}_$edit")
    else
      arguments=("$bad_netlist" "$chains" "$build/bad/${check}_$edit")
    fi

    # A scan flop held in scan must fail the OCC run's unload comparison,
    # which runs only once the run with scan_in held has passed
    symptom=.
    if [ "$edit" = scan_enable_tied_high ]; then
      symptom='^unload: .* with the held run, [1-9][0-9]* differ'
    fi

    # A floating D pin must leave unload bits unknown
    if [ "$edit" = capture_d_undriven ]; then
      symptom='^unload_unknowns: held run: [1-9][0-9]* of [0-9]* unloaded bits unknown'
    fi
    echo "netlist_sims: $check on $edit, expected to fail"
    log=$build/bad/${check}_$edit.log
    scripts/$check.sh "${arguments[@]}" > "$log" 2>&1
    status=$?
    grep -E '^(chain .*differ|ERROR|unload: .*differ|unload_unknowns: (.* run: [1-9]|  )|.*(unknown|high in reset) [1-9])' "$log" | head -8
    if [ $status -ne 0 ] && grep -q "^$check: FAIL" "$log" && grep -q -E "$symptom" "$log"; then
      record "$check fails on $edit" pass
    else
      record "$check fails on $edit" fail
    fi
  done
fi

echo "$passed passed, $failed failed, $skipped skipped"
[ $failed -eq 0 ]
