#!/usr/bin/env bash
# Four-lane build of linnet_txs: the top-level testbench with LANES = 4, a few of its runs.
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/four_lanes
mkdir -p "$out"

fail() {
  echo "four lanes: FAIL, $1"
  exit 1
}

for tool in verilator python3 make timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || fail "no cell models at $cells"
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/linnet_txs.json'))['files']))") ||
  fail "no file list in designs/linnet_txs.json"
bench_files=$(python3 -c "import json; print(' '.join(json.load(open('designs/linnet_txs.json'))['bench']['files']))") ||
  fail "no bench file list in designs/linnet_txs.json"

# The bench instantiates the design at its default, so the build takes a copy of the
# top with LANES = 4 and gives the bench the same value.
top=rtl/linnet_txs.sv
grep -q "^  parameter int LANES = 3$" "$top" || fail "no 'parameter int LANES = 3' line in $top"
sed 's/^  parameter int LANES = 3$/  parameter int LANES = 4/' "$top" >"$out/linnet_txs.sv"
[ "$(diff "$top" "$out/linnet_txs.sv" | grep -c '^>')" -eq 1 ] || fail "the copy of $top differs in more than LANES"
files=$(echo " $files " | sed "s| $top | $out/linnet_txs.sv |")
echo "$files" | grep -q "$out/linnet_txs.sv" || fail "$top is not in the design's file list"

# Build
rm -rf "$out/obj"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  -GLANES=4 --top-module linnet_txs_tb --Mdir "$out/obj" -o bench \
  "$cells" sim/*.sv $files $bench_files >"$out/build.log" 2>&1 ||
  { tail -30 "$out/build.log"; fail "build error, see $out/build.log"; }
[ -x "$out/obj/bench" ] || fail "no bench executable after the build"

# Runs, each judged like a sign-off bench run
runs=("+test=workload +seed=1" "+test=mixed +seed=2" "+test=tables +seed=4")
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' ',_')
  log="$out/$name.log"
  timeout 300 "$out/obj/bench" $run +period_ns=1 >"$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | tail -1)
  [ "$status" -eq 0 ] || { tail -20 "$log"; fail "$name exited with status $status"; }
  grep -q "BENCH FAIL\|%Error" "$log" && { grep "BENCH FAIL\|%Error" "$log" | head -8; fail "$name failed"; }
  [ "$last" = "BENCH PASS" ] || { tail -20 "$log"; fail "$name did not end with BENCH PASS"; }
  echo "four lanes: $name passed"
done

# The parameter must have reached the bench and the design.
workload_log="$out/test_workload,seed_1.log"
grep -q "on 4 lanes" "$workload_log" || fail "the workload run does not report four lanes"
figure=$(sed -n 's/^FIGURE block_cycles \([0-9]*\)$/\1/p' "$workload_log")
[ -n "$figure" ] || fail "no block interval in the workload run"
echo "four lanes: PASS, longest block interval $figure cycles (limit 516)"
