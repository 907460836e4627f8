#!/usr/bin/env bash
# Four-state reset check of linnet_txs in Icarus, on the RTL or on the scan netlists.
# Usage: scripts/check_xprop.sh [--netlist TOP_NETLIST LANE_NETLIST] [+skip_reset | +inject_x]
# Must fail with either fault option.
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

fail() {
  echo "xprop: FAIL, $1"
  exit 1
}

mode=rtl
if [ "${1:-}" = "--netlist" ]; then
  [ $# -ge 3 ] || fail "usage: scripts/check_xprop.sh --netlist TOP_NETLIST LANE_NETLIST [+option]"
  mode=netlist
  top_netlist=$2
  lane_netlist=$3
  shift 3
fi

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

stdcells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
memories=(sim/fakeram_256x64.sv sim/fakeram7_128x64.sv sim/fakeregfile_64x64.sv)
for model in "${memories[@]}"; do
  [ -f "$model" ] || fail "no memory model $model"
done

if [ "$mode" = rtl ]; then
  out=build/xprop
  mkdir -p "$out"
  cells=("$stdcells/asap7sc7p5t_SEQ_RVT_TT_220101.v")
  [ -f "${cells[0]}" ] || fail "no cell models at ${cells[0]}"
  files=$(python3 -c "import json; print(' '.join(json.load(open('designs/linnet_txs.json'))['files']))") ||
    fail "no file list in designs/linnet_txs.json"
  sources=($files)
  defines=()
  limit=600
else
  out=build/xprop/netlist
  rm -rf "$out"
  mkdir -p "$out"
  cells=(
    "$stdcells/asap7sc7p5t_AO_RVT_TT_201020.v"
    "$stdcells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
    "$stdcells/asap7sc7p5t_OA_RVT_TT_201020.v"
    "$stdcells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
    "$stdcells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    "$stdcells/empty.v"
  )
  for model in "${cells[@]}"; do
    [ -f "$model" ] || fail "no cell model $model"
  done
  # The kit has RVT models only. The LVT and SLVT cells have the same
  # functions, so the netlists are copied with every cell named as RVT.
  sources=()
  for pair in "linnet_txs:$top_netlist" "txs_lane:$lane_netlist"; do
    level=${pair%%:*}
    netlist=${pair#*:}
    [ -f "$netlist" ] || fail "no $level netlist $netlist"
    grep -q "^module $level\b" "$netlist" || fail "$netlist does not define $level"
    flavors=$(grep -oE "_ASAP7_75t_[A-Za-z]+\b" "$netlist" | sort -u | sed 's/_ASAP7_75t_//' | tr '\n' ' ')
    for flavor in $flavors; do
      case $flavor in
        R | L | SL) ;;
        *) fail "$netlist uses cells of flavor $flavor, which has no model" ;;
      esac
    done
    echo "xprop: $level netlist $netlist, flavors $flavors"
    sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" >"$out/$level.v"
    sources+=("$out/$level.v")
  done

  # Every flop and memory word must start unknown
  grep -l "^[[:space:]]*initial\b" "${sources[@]}" "${cells[@]}" "${memories[@]}" >"$out/initial.txt" &&
    fail "initial values in $(tr '\n' ' ' <"$out/initial.txt")"

  defines=(-DNETLIST)
  limit=1800
fi

iverilog -g2012 "${defines[@]}" -o "$out/xprop.vvp" -s xprop_tb scripts/xprop_tb.sv "${sources[@]}" \
  "${memories[@]}" "${cells[@]}" >"$out/compile.log" 2>&1 ||
  { tail -20 "$out/compile.log"; fail "compile error, see $out/compile.log"; }

timeout "$limit" vvp -n "$out/xprop.vvp" "$@" | tee "$out/xprop.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 124 ] && fail "simulation stopped after $limit s"
[ "$status" -eq 0 ] || fail "vvp exited with status $status"
grep -q "^xprop: PASS$" "$out/xprop.log" && exit 0
grep -q "^xprop: FAIL" "$out/xprop.log" || fail "no verdict in $out/xprop.log"
exit 1
