#!/usr/bin/env bash
# Landing checks: model, bench, coverage and mutants, both levels placed, early sign-off and floorplan rules.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -25 "$log"
  fi
}

lane_db=build/flow/txs_lane/results/asap7/txs_lane/base/3_place.odb
top_db=build/flow/linnet_txs/results/asap7/linnet_txs/base/3_place.odb

# reference model and its cases
step model make -C model check

# bench on the RTL, its coverage, and mutants
step bench signoff run signoff/linnet_txs.toml --only lock,design,bench,coverage,mutants

# latency targets on the sustained case, and no unknown control output
# after reset
step latency bash scripts/check_latency.sh
step xprop bash scripts/check_xprop.sh

# four lanes stay buildable from the parameter
step four_lanes bash scripts/check_four_lanes.sh

# both levels through global placement, eight threads as in the recorded
# runs, the top on views of the placed lane
step place make place NUM_CORES=8 LANE_VIEW_STAGE=3_place

# constraints and taps of both levels
step lane_early signoff run signoff/txs_lane.toml --early "$lane_db"
step top_early signoff run signoff/linnet_txs.toml --early "$top_db"

# floorplan, layer and scan targets
step floorplan make check-floorplan

# a shift through every chain of both placed levels
step lane_scan bash scripts/check_scan_shift.sh txs_lane "$lane_db"
step top_scan bash scripts/check_scan_shift.sh linnet_txs "$top_db" "$lane_db"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
