#!/usr/bin/env bash
# Worst lane-to-top register paths at SS: flat against the lanes' timing view, with the worst path's cells and wires.
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 [--out DIR] [--count N] [BUILD_ROOT]" >&2
  exit 2
}

out=build/lane_path_gap
count=10
build_root=build
while [ $# -gt 0 ]; do
  case "$1" in
    --out) [ $# -ge 2 ] || usage; out="$2"; shift 2 ;;
    --count) [ $# -ge 2 ] || usage; count="$2"; shift 2 ;;
    -*) usage ;;
    *) build_root="$1"; shift ;;
  esac
done
case "$count" in ''|*[!0-9]*|0) usage ;; esac
threads=${GAP_THREADS:-3}

fail() {
  echo "lane path gap: FAIL ($1)"
  exit 1
}

# Inputs
lane_results=$build_root/flow/txs_lane/results/asap7/txs_lane/base
top_results=$build_root/flow/linnet_txs/results/asap7/linnet_txs/base
export TOP_NETLIST=$top_results/6_final.v
export LANE_NETLIST=$lane_results/6_final.v
export TOP_SPEF=$top_results/6_final.spef
export LANE_SPEF=$lane_results/6_final.spef
top_db=$top_results/6_final.odb
lane_db=$lane_results/6_final.odb
lane_view=$build_root/flow/txs_lane/views/txs_lane_slow.lib
export GAP_SDC=${GAP_SDC:-constraints/linnet_txs_func.sdc}

# Cell libraries at SS, as the flat timing check reads them
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
mkdir -p "$out"
platform_query() {
  make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$PWD/flow/$1/config.mk" \
    WORK_HOME="$PWD/$out/query" "print-$2" | sed -n "s/^$2: //p"
}
platform_dir=$(platform_query linnet_txs PLATFORM_DIR)
list=""
for level in linnet_txs txs_lane; do
  list="$list $(platform_query $level WC_NLDM_LIB_FILES)"
done
for memory in fakeram_256x64 fakeram7_128x64 fakeregfile_64x64; do
  list="$list $platform_dir/lib/NLDM/$memory.lib"
done
cell_libs=$(printf '%s\n' $list | awk 'NF && !seen[$0]++' | tr '\n' ' ')

# Clock gates
# The same copy of each library with an ICG as in the flat timing check,
# with the condition on the gate's falling arc removed, so that both
# sessions read the same cells.
mkdir -p "$out/liberty"
libs=""
for lib in $cell_libs; do
  if [ -s "$lib" ] && [ "$(zcat -f "$lib" | grep -c 'when : "(ENA) + (!ENA \* SE)"')" -gt 0 ]; then
    copy="$out/liberty/$(basename "${lib%.gz}")"
    zcat -f "$lib" | perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$1/g' >"$copy"
    lib="$copy"
  fi
  libs="$libs $lib"
done

# A missing input fails the run.
missing=0
[ -n "${cell_libs// /}" ] || { echo "lane path gap: no SS libraries from $flow_home"; missing=1; }
for file in $TOP_NETLIST $LANE_NETLIST $TOP_SPEF $LANE_SPEF $top_db $lane_db $lane_view $GAP_SDC $libs; do
  if [ ! -s "$file" ]; then
    echo "lane path gap: missing $file"
    missing=1
  fi
done
[ "$missing" = 0 ] || fail "missing inputs"

# One session per view of the design. Each must end cleanly and write its
# tables, or the run fails.
session() {
  local name=$1 tool=$2
  shift 2
  mkdir -p "$out/$name"
  rm -f "$out/$name"/*.tsv
  echo "lane path gap: $name, log in $out/$name/session.log"
  if [ "$tool" = sta ]; then
    env GAP_OUT="$out/$name" GAP_COUNT=$count "$@" \
      sta -no_init -no_splash -threads "$threads" -exit scripts/lane_path_gap.tcl >"$out/$name/session.log" 2>&1
  else
    env GAP_OUT="$out/$name" GAP_COUNT=$count "$@" \
      openroad -no_init -no_splash -threads "$threads" -exit scripts/lane_path_gap.tcl >"$out/$name/session.log" 2>&1
  fi
  local status=$?
  if [ $status -ne 0 ] || ! grep -q "^lane path gap: " "$out/$name/session.log"; then
    tail -15 "$out/$name/session.log" | sed 's/^/  /'
    fail "$name session stopped (exit $status)"
  fi
}

require() {
  local file
  for file in "$@"; do
    [ -s "$file" ] || fail "empty result $file"
  done
}

session flat sta GAP_MODE=flat GAP_TOP_WIRE=1 GAP_LIBS="$libs"
require "$out/flat/worst.tsv" "$out/flat/paths.tsv" "$out/flat/stages.tsv"

session view sta GAP_MODE=view GAP_LIBS="$libs $lane_view" GAP_PATHS="$out/flat/paths.tsv"
require "$out/view/worst.tsv" "$out/view/paths.tsv" "$out/view/stages.tsv"

session flat_pin_loads sta GAP_MODE=flat GAP_TOP_WIRE=0 GAP_LIBS="$libs" GAP_PATHS="$out/flat/paths.tsv"
require "$out/flat_pin_loads/paths.tsv" "$out/flat_pin_loads/stages.tsv"

session lane_layout openroad GAP_MODE=lane_layout GAP_DB="$lane_db" GAP_STAGES="$out/flat/stages.tsv"
require "$out/lane_layout/lane_layout.tsv"

session top_layout openroad GAP_MODE=top_layout GAP_DB="$top_db" GAP_STAGES="$out/flat/stages.tsv" \
  GAP_LANE_LAYOUT="$out/lane_layout/lane_layout.tsv"
require "$out/top_layout/layout.tsv" "$out/top_layout/summary.tsv"

# Paths, flat against the view: slack, arrival where the path leaves the
# lane, and at the first cell of the top
rows=$(wc -l <"$out/flat/paths.tsv")
[ "$(wc -l <"$out/view/paths.tsv")" = "$rows" ] || fail "the view timed another number of paths"
{
  printf '%-4s %-38s %-44s %9s %9s %8s %9s %9s %9s %9s\n' rank "lane pin" "top register" \
    "flat" "view" "gap" "pin flat" "pin view" "top flat" "top view"
  paste "$out/flat/paths.tsv" "$out/view/paths.tsv" | awk -F '\t' '
    $2 != $10 || $3 != $11 { bad = 1; exit }
    { printf "%-4s %-38s %-44s %9.2f %9.2f %8.2f %9.2f %9.2f %9.2f %9.2f\n",
        $1, $2, $3, $4, $12, $12 - $4, $5, $13, $7, $15 }
    END { exit bad }' || fail "flat and view rows do not match"
} >"$out/paths.txt"

# Stages of the worst path: each driver with the wire to its next load
awk -F '\t' '
  FNR == 1 { file++ }
  file == 1 && $1 == "driver" { pin_load_delay[$2] = $8 }
  file == 1 && $1 == "load" { pin_load_wire[$2] = $8 }
  file == 2 && $1 == "driver" { view_delay[$2] = $8 }
  file == 2 && $1 == "load" { view_wire[$2] = $8 }
  file == 3 { row[++rows] = $0 }
  END {
    printf "%-44s %-24s %7s %7s %7s %7s %7s %7s %7s %7s %8s %8s %8s %8s\n",
      "driver pin", "cell", "x", "y", "fanout", "load", "cell", "wire", "view", "view", "pin-load", "pin-load", "lane", "top"
    printf "%-44s %-24s %7s %7s %7s %7s %7s %7s %7s %7s %8s %8s %8s %8s\n",
      "", "", "um", "um", "", "fF", "ps", "ps", "cell", "wire", "cell", "wire", "um", "um"
    for (i = 1; i <= rows; i++) {
      split(row[i], field, "\t")
      if (field[1] != "driver") continue
      split(row[i + 1], next_load, "\t")
      wire = (i < rows && next_load[1] == "load") ? next_load[8] : ""
      view_cell = (field[2] in view_delay) ? view_delay[field[2]] : "-"
      view_w = (next_load[2] in view_wire) ? view_wire[next_load[2]] : "-"
      pin_cell = (field[2] in pin_load_delay) ? pin_load_delay[field[2]] : "-"
      pin_w = (next_load[2] in pin_load_wire) ? pin_load_wire[next_load[2]] : "-"
      printf "%-44s %-24s %7s %7s %7s %7s %7s %7s %7s %7s %8s %8s %8s %8s\n",
        field[2], field[3], field[11], field[12], field[5], field[6], field[8], wire,
        view_cell, view_w, pin_cell, pin_w, field[13], field[14]
      cell_sum += field[8]; wire_sum += wire
    }
    printf "sum of cell delays %.1f ps, of wire delays %.1f ps\n", cell_sum, wire_sum
  }' "$out/flat_pin_loads/stages.tsv" "$out/view/stages.tsv" "$out/top_layout/layout.tsv" \
  >"$out/stages.txt" || fail "stage table"

cat "$out/paths.txt" "$out/stages.txt"
sed 's/\t/ /g' "$out/top_layout/summary.tsv"
echo "lane path gap: $rows paths, tables in $out"
