#!/usr/bin/env bash
# Four-state reset check of linnet_txs in Icarus.
# Must fail with either fault option: scripts/check_xprop.sh +skip_reset, or +inject_x
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
out=build/xprop
mkdir -p "$out"

fail() {
  echo "xprop: FAIL, $1"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || fail "no cell models at $cells"
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/linnet_txs.json'))['files']))") ||
  fail "no file list in designs/linnet_txs.json"

iverilog -g2012 -o "$out/xprop.vvp" -s xprop_tb scripts/xprop_tb.sv $files sim/*.sv "$cells" \
  >"$out/compile.log" 2>&1 || { cat "$out/compile.log"; fail "compile error"; }

vvp -n "$out/xprop.vvp" "$@" | tee "$out/xprop.log"
grep -q "^xprop: PASS$" "$out/xprop.log"
