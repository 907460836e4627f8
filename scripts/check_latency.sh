#!/usr/bin/env bash
# Both latency targets on the sustained case with three lanes, in Icarus with the kit's cell models.
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/latency
mkdir -p "$out"
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/linnet_txs.json'))['files']))")
iverilog -g2012 -o "$out/latency.vvp" -s latency_tb scripts/latency_tb.sv $files sim/*.sv "$cells"
vvp -n "$out/latency.vvp" "$@" | tee "$out/latency.log"
grep -q "^latency: PASS" "$out/latency.log"
