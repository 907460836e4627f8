#!/usr/bin/env bash
# Scan shift simulation through every chain of a placed level, in Icarus with the kit's cell models.
# Usage: scripts/check_scan_shift.sh [--break CHAIN] LEVEL DB [LANE_DB]
# --break CHAIN drops one flop of that chain in the written netlist, and the run must FAIL.
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

fail() {
  echo "scan: FAIL, $1"
  exit 1
}

break_chain=""
if [ "${1:-}" = "--break" ]; then
  break_chain=${2:-}
  shift 2 || true
  [[ $break_chain =~ ^[0-9]+$ ]] || fail "--break needs a chain number"
fi
[ $# -ge 2 ] || fail "usage: scripts/check_scan_shift.sh [--break CHAIN] LEVEL DB [LANE_DB]"
level=$1
db=$2
lane_db=${3:-}

case $level in
  txs_lane) chains=2 ;;
  linnet_txs) chains=8 ;;
  *) fail "unknown level $level" ;;
esac

for tool in openroad iverilog vvp; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
models=(
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$cells/empty.v"
)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "no cell model $model"
done
[ -f "$db" ] || fail "no database $db"

out=build/scan_sim/$level
rm -rf "$out"
mkdir -p "$out"

# The kit's models are RVT only. Every flavor of a cell has the same
# function, so the netlists name the RVT cell.
trace() {
  local dir=$1
  mkdir -p "$dir"
  env SCAN_DB="$2" SCAN_DIR="$dir" SCAN_CHAINS="$3" SCAN_BREAK="$4" ${5:+SCAN_LANE_SUMMARY="$5"} \
    openroad -no_init -no_splash -threads 1 -exit scripts/scan_shift.tcl >"$dir/trace.log" 2>&1
  local status=$?
  grep "^scan:" "$dir/trace.log"
  [ $status -eq 0 ] && [ -f "$dir/netlist.v" ] || fail "chains of $2 not traced, see $dir/trace.log"
  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$dir/netlist.v" >"$dir/netlist_rvt.v"
}

netlists=()
if [ "$level" = linnet_txs ]; then
  [ -n "$lane_db" ] || fail "the top needs the lane database as LANE_DB"
  [ -f "$lane_db" ] || fail "no lane database $lane_db"
  trace "$out/lane" "$lane_db" 2 ""
  trace "$out" "$db" "$chains" "$break_chain" "$out/lane/chains.txt"
  netlists=("$out/netlist_rvt.v" "$out/lane/netlist_rvt.v")
else
  trace "$out" "$db" "$chains" "$break_chain"
  netlists=("$out/netlist_rvt.v")
fi

iverilog -g2012 -I "$out" -o "$out/scan.vvp" -s scan_shift_tb scripts/scan_shift_tb.sv \
  "${netlists[@]}" sim/*.sv "${models[@]}" >"$out/compile.log" 2>&1 ||
  { tail -20 "$out/compile.log"; fail "compile error, see $out/compile.log"; }

vvp -n "$out/scan.vvp" | tee "$out/scan.log"
grep -q "^scan: PASS" "$out/scan.log"
