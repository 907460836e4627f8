#!/usr/bin/env bash
# Flat timing of linnet_txs through its lanes, in OpenSTA.
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 [--corner slow|fast] [--mode func|shift] [--no-spef]" >&2
  exit 2
}

corners="slow fast"
modes="func shift"
spef=1
while [ $# -gt 0 ]; do
  case "$1" in
    --corner) [ $# -ge 2 ] || usage; corners="$2"; shift 2 ;;
    --mode) [ $# -ge 2 ] || usage; modes="$2"; shift 2 ;;
    --no-spef) spef=0; shift ;;
    *) usage ;;
  esac
done
for corner in $corners; do
  case "$corner" in slow|fast) ;; *) usage ;; esac
done
for mode in $modes; do
  case "$mode" in func|shift) ;; *) usage ;; esac
done

out=build/flat_timing
mkdir -p "$out"

# Inputs
lane_results=build/flow/txs_lane/results/asap7/txs_lane/base
top_results=build/flow/linnet_txs/results/asap7/linnet_txs/base
export TOP_NETLIST="${TOP_NETLIST:-$top_results/6_final.v}"
export LANE_NETLIST="${LANE_NETLIST:-$lane_results/6_final.v}"
export TOP_SPEF="${TOP_SPEF:-$top_results/6_final.spef}"
export LANE_SPEF="${LANE_SPEF:-$lane_results/6_final.spef}"
export FLAT_SPEF=$spef

# Cell libraries
# The platform's lists for the Vt mix that each level's configuration
# names. The memories' views come from the platform too. Each level's
# SLOW_LIB_FILES is left alone, because the top's holds the lane's abstract.
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
platform_query() {
  make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$PWD/flow/$1/config.mk" \
    WORK_HOME="$PWD/$out/query" "print-$2" | sed -n "s/^$2: //p"
}
platform_dir=$(platform_query linnet_txs PLATFORM_DIR)
memory_libs=""
for memory in fakeram_256x64 fakeram7_128x64 fakeregfile_64x64; do
  memory_libs="$memory_libs $platform_dir/lib/NLDM/$memory.lib"
done
declare -A corner_libs
for corner in $corners; do
  case $corner in
    slow) group=WC ;;
    fast) group=BC ;;
  esac
  list=""
  for level in linnet_txs txs_lane; do
    list="$list $(platform_query $level ${group}_NLDM_LIB_FILES)"
  done
  corner_libs[$corner]="$(printf '%s\n' $list | awk '!seen[$0]++' | tr '\n' ' ')$memory_libs"
done

# Clock gates held open
# With scan_en at 1 in shift mode, OpenSTA passes no rising edge through an
# ICG, because the condition on its falling arc disables the default arc,
# and every register behind the gate goes untimed. As in sign-off, a copy of
# each library that holds an ICG is read with that condition removed.
mended="$out/liberty"
mkdir -p "$mended"
for corner in $corners; do
  list=""
  for lib in ${corner_libs[$corner]}; do
    if [ -s "$lib" ] && [ "$(zcat -f "$lib" | grep -c 'when : "(ENA) + (!ENA \* SE)"')" -gt 0 ]; then
      copy="$mended/$(basename "${lib%.gz}")"
      zcat -f "$lib" | perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$1/g' >"$copy"
      lib="$copy"
    fi
    list="$list $lib"
  done
  corner_libs[$corner]="$list"
done

# A missing input fails the check.
missing=0
inputs="$TOP_NETLIST $LANE_NETLIST"
[ "$spef" = 1 ] && inputs="$inputs $TOP_SPEF $LANE_SPEF"
for corner in $corners; do
  [ -n "${corner_libs[$corner]// /}" ] || { echo "flat timing: no $corner libraries from $flow_home"; missing=1; }
  inputs="$inputs ${corner_libs[$corner]}"
done
for mode in $modes; do
  inputs="$inputs constraints/linnet_txs_$mode.sdc"
done
for file in $inputs; do
  if [ ! -s "$file" ]; then
    echo "flat timing: missing $file"
    missing=1
  fi
done
if [ "$missing" = 1 ]; then
  echo "flat timing: FAIL (missing inputs)"
  exit 1
fi

# Summary fields
value() { field "$1" 2; }
field() { awk -v key="$1" -v n="$2" '$1 == key { print $n; exit }' "$summary" 2>/dev/null; }

# One session for each mode and corner
failed=0
summary_lines=()
for mode in $modes; do
  for corner in $corners; do
    session="$out/${mode}_$corner"
    rm -rf "$session"
    mkdir -p "$session"
    echo "flat timing: $mode at $corner, log in $session/sta.log"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT="$session" \
      FLAT_SDC="constraints/linnet_txs_$mode.sdc" FLAT_LIBS="${corner_libs[$corner]}" \
      sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl >"$session/sta.log" 2>&1
    status=$?

    summary="$session/summary.txt"
    verdict=PASS
    notes=""
    if [ $status -ne 0 ] || [ "$(value complete)" != 1 ]; then
      verdict=FAIL
      notes="$notes, sta stopped (exit $status)"
      echo "flat timing: last lines of $session/sta.log:"
      tail -15 "$session/sta.log" | sed 's/^/  /'
    else
      for check in setup hold; do
        if awk -v wns="$(field $check 2)" 'BEGIN { exit !(wns < 0) }'; then
          verdict=FAIL
          notes="$notes, negative $check slack"
        fi
      done
      warnings=$(awk '$1 ~ /^warnings_/ { total += $2 } END { print total + 0 }' "$summary")
      if [ "$warnings" -gt 0 ]; then
        verdict=FAIL
        notes="$notes, $warnings warnings"
      fi
      if [ "$(value unconstrained)" != 0 ]; then
        verdict=FAIL
        notes="$notes, unconstrained endpoints"
      fi
      if [ "$spef" = 0 ]; then
        verdict=INCOMPLETE
        notes="$notes, no parasitics read"
      elif [ "$(value annotation_ok)" != 1 ]; then
        verdict=FAIL
        notes="$notes, unannotated nets"
      fi
      cat "$session/excerpt.txt"
    fi
    [ "$verdict" = PASS ] || failed=1

    if [ "$(value complete)" = 1 ]; then
      line=$(printf '%-5s %-4s  setup WNS %8s TNS %10s (%s)  hold WNS %8s TNS %10s (%s)  lane boundary setup %8s hold %8s  unconstrained %s' \
        "$mode" "$corner" \
        "$(field setup 2)" "$(field setup 3)" "$(field setup 4)" \
        "$(field hold 2)" "$(field hold 3)" "$(field hold 4)" \
        "$(value setup_boundary)" "$(value hold_boundary)" "$(value unconstrained)")
    else
      line=$(printf '%-5s %-4s  no result' "$mode" "$corner")
    fi
    summary_lines+=("$line  $verdict${notes:+ (${notes#, })}")
  done
done

echo "flat timing summary (ps, violating endpoints in parentheses):"
printf '  %s\n' "${summary_lines[@]}"
if [ "$failed" = 0 ]; then
  echo "flat timing: PASS"
else
  echo "flat timing: FAIL"
fi
exit $failed
