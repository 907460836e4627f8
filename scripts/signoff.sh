#!/usr/bin/env bash
# Sign-off of both levels on the routed databases, and the project's own checks.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff_logs
passed=0
failed=0

step() {
  local name="$1"
  shift
  local log="build/signoff_logs/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: $name passed in $((SECONDS - start)) s: $(tail -1 "$log")"
  else
    failed=$((failed + 1))
    echo "signoff: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -15 "$log"
  fi
}

lane_results=build/flow/txs_lane/results/asap7/txs_lane/base
top_results=build/flow/linnet_txs/results/asap7/linnet_txs/base

# The lane first, since the top's levels check needs its whole run.
step txs_lane signoff run signoff/txs_lane.toml -j 8
step linnet_txs signoff run signoff/linnet_txs.toml -j 8

# Project checks that the command does not make
step latency bash scripts/check_latency.sh
step xprop bash scripts/check_xprop.sh
step xprop_netlist bash scripts/check_xprop.sh --netlist "$top_results/6_final.v" "$lane_results/6_final.v"
step lane_scan bash scripts/check_scan_shift.sh txs_lane "$lane_results/6_final.odb"
step top_scan bash scripts/check_scan_shift.sh linnet_txs "$top_results/6_final.odb" "$lane_results/6_final.odb"
step flat_timing bash scripts/check_flat_timing.sh
step floorplan make check-floorplan
step floorplan_routed make check-floorplan FLOORPLAN_STAGE=6_final

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
