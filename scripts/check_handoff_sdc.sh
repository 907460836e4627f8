#!/usr/bin/env bash
# Hand-off SDCs read in plain OpenSTA and timed against the project's SDCs.
# Usage: scripts/check_handoff_sdc.sh [--handoff DIR] [--level LEVEL] [--mode MODE] [--corner CORNER] [--sdc FILE] [--jobs N]
# --sdc replaces the hand-off SDC of the one level, mode and corner named.
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "handoff sdc: FAIL, $1"
  exit 1
}

handoff=build/handoff
levels="txs_lane linnet_txs"
modes="func shift"
corners="slow typical fast"
replacement=""
jobs=1
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "$1 needs a value"
  case "$1" in
    --handoff) handoff=$2 ;;
    --level) levels=$2 ;;
    --mode) modes=$2 ;;
    --corner) corners=$2 ;;
    --sdc) replacement=$2 ;;
    --jobs) jobs=$2 ;;
    *) fail "unknown option $1" ;;
  esac
  shift 2
done
if [ -n "$replacement" ]; then
  [ "$(wc -w <<<"$levels $modes $corners")" = 3 ] || fail "--sdc needs one --level, --mode and --corner"
  [ -f "$replacement" ] || fail "no file $replacement"
  replacement=$(realpath "$replacement")
fi
for tool in sta openroad; do
  command -v $tool >/dev/null || fail "$tool not found"
done

out=build/handoff_check
rm -rf "$out"
mkdir -p "$out/liberty"

# Cell libraries
# The platform's lists for the Vt mix of the configuration, as the flow
# reads them, and the memories' views from the platform.
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
platform_query() {
  make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$PWD/flow/${2:-txs_lane}/config.mk" \
    WORK_HOME="$PWD/$out/query" "print-$1" | sed -n "s/^$1: //p"
}
platform_dir=$(platform_query PLATFORM_DIR)
memories=$platform_dir/lib/NLDM
declare -A kit_libs
for corner in $corners; do
  case $corner in
    slow) group=WC ;;
    typical) group=TC ;;
    fast) group=BC ;;
    *) fail "unknown corner $corner" ;;
  esac
  kit_libs[$corner]=$(platform_query ${group}_NLDM_LIB_FILES)
  [ -n "${kit_libs[$corner]// /}" ] || fail "no $corner libraries from $flow_home"
done

# Clock gates held open
# With scan_en at 1 OpenSTA passes no rising edge through an ICG, because
# the condition on its falling arc disables the default arc. As in sign-off
# and in the writer of these files, a copy of each library that holds the
# condition is read without it.
for corner in $corners; do
  list=""
  for lib in ${kit_libs[$corner]}; do
    [ -s "$lib" ] || fail "missing library $lib"
    if [ "$(zcat -f "$lib" | grep -c 'when : "(ENA) + (!ENA \* SE)"')" -gt 0 ]; then
      copy="$out/liberty/$(basename "${lib%.gz}")"
      zcat -f "$lib" | perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$1/g' >"$copy"
      lib=$copy
    fi
    list="$list $lib"
  done
  kit_libs[$corner]=$list
done

# Abstracts for OpenROAD
# The project's SDC takes its reference registers from at_mean_arrival,
# which leaves out the clock pins of macros, and it finds the macros only in
# OpenROAD's database. In plain sta the memories' clock pins count as
# registers and the reference moves. The project's SDC is therefore read in
# OpenROAD, on the same netlist with the kit's and the macros' abstracts.
declare -A level_lefs
lane_lefs="$(platform_query TECH_LEF) $(platform_query SC_LEF) $(platform_query ADDITIONAL_LEFS)"
top_lefs=""
for lef in $(platform_query TECH_LEF linnet_txs) $(platform_query SC_LEF linnet_txs) \
  $(platform_query ADDITIONAL_LEFS linnet_txs) $handoff/txs_lane/txs_lane.lef; do
  case $lef in */views/txs_lane_top.lef) continue ;; esac
  top_lefs="$top_lefs $lef"
done
level_lefs[txs_lane]=$lane_lefs
level_lefs[linnet_txs]=$top_lefs

# One sta session for the hand-off SDC and one OpenROAD session for the
# project's. Only messages after the libraries count, since the kit's
# Liberty files draw warnings of their own (STA-1212).
cat >"$out/session.tcl" <<'EOF'
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
puts "check: libraries read"
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_LEVEL)
read_spef $::env(CHECK_SPEF)
if {$::env(CHECK_PROJECT)} {
  set ::clock_tree_built 1
  source $::env(CHECK_SDC)
} else {
  read_sdc $::env(CHECK_SDC)
}
puts "check: constraints read"

set file [open $::env(CHECK_RESULT) w]
puts $file [format "setup %.4f" [worst_slack -max]]
puts $file [format "hold %.4f" [worst_slack -min]]

# Worst slack of the paths from each input and to each output
proc port_slack {side direction port} {
  set worst ""
  foreach end [find_timing_paths $direction $port -path_delay $side -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { return none }
  return [format %.4f $worst]
}
foreach port [all_inputs] {
  puts $file "in [get_full_name $port] [port_slack max -from $port] [port_slack min -from $port]"
}
foreach port [all_outputs] {
  puts $file "out [get_full_name $port] [port_slack max -to $port] [port_slack min -to $port]"
}
close $file
puts "check: timed"
EOF

session() {
  local kind=$1 level=$2 corner=$3 sdc=$4 dir=$5
  local libs="${kit_libs[$corner]} $memories/fakeram7_128x64.lib $memories/fakeregfile_64x64.lib"
  if [ "$level" = linnet_txs ]; then
    libs="${kit_libs[$corner]} $memories/fakeram_256x64.lib $handoff/txs_lane/txs_lane_$corner.lib"
  fi
  local tool=(sta) lefs="" project=0
  if [ "$kind" = project ]; then
    tool=(openroad -no_splash)
    lefs=${level_lefs[$level]}
    project=1
  fi
  CHECK_LIBS=$libs CHECK_LEFS=$lefs CHECK_LEVEL=$level CHECK_NETLIST=$handoff/$level/$level.v \
    CHECK_SPEF=$handoff/$level/${level}_$corner.spef CHECK_SDC=$sdc CHECK_PROJECT=$project \
    CHECK_RESULT=$dir/$kind.txt \
    "${tool[@]}" -no_init -threads 1 -exit "$out/session.tcl" >"$dir/$kind.log" 2>&1
  echo $? >"$dir/$kind.status"
}

# Sessions, JOBS levels, modes and corners at a time
running=0
for level in $levels; do
  for mode in $modes; do
    for corner in $corners; do
      dir=$out/${level}_${mode}_$corner
      mkdir -p "$dir"
      sdc=${replacement:-$handoff/$level/${level}_${mode}_$corner.sdc}
      echo "$sdc" >"$dir/sdc"
      inputs="$sdc constraints/${level}_$mode.sdc $handoff/$level/$level.v $handoff/$level/${level}_$corner.spef"
      [ "$level" = linnet_txs ] && inputs="$inputs $handoff/txs_lane/txs_lane_$corner.lib"
      missing=""
      for file in $inputs; do
        [ -s "$file" ] || missing="$missing $file"
      done
      if [ -n "$missing" ]; then
        echo "missing$missing" >"$dir/missing"
        continue
      fi
      {
        session handoff "$level" "$corner" "$sdc" "$dir"
        session project "$level" "$corner" "constraints/${level}_$mode.sdc" "$dir"
      } &
      running=$((running + 1))
      if [ "$running" -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
      fi
    done
  done
done
wait

# Verdicts
# A session passes when its tool ends cleanly, every step ran, and it
# printed no warning or error after the libraries. Then the worst slack
# overall and at every port must agree within 0.01 ps. OpenSTA keeps times
# as single-precision floats, so slack near the 10 ns shift period resolves
# only to about 0.001 ps.
failed=0
for level in $levels; do
  for mode in $modes; do
    for corner in $corners; do
      dir=$out/${level}_${mode}_$corner
      name="${level}_${mode}_$corner"
      if [ -f "$dir/missing" ]; then
        echo "$name: FAIL, $(cat "$dir/missing")"
        failed=1
        continue
      fi

      notes=""
      for kind in handoff project; do
        log=$dir/$kind.log
        status=$(cat "$dir/$kind.status" 2>/dev/null || echo none)
        sed -n '/^check: libraries read/,$p' "$log" | grep -E '^(Warning|Error|\[WARNING|\[ERROR)' >"$dir/$kind.messages"
        if [ "$status" != 0 ] || ! grep -q "^check: timed" "$log" || [ ! -s "$dir/$kind.txt" ]; then
          notes="$notes, $kind session stopped (exit $status)"
        fi
        if [ -s "$dir/$kind.messages" ]; then
          notes="$notes, $(wc -l <"$dir/$kind.messages") warnings or errors in the $kind session"
        fi
      done

      setup=none
      hold=none
      ports=0
      difference=none
      if [ -s "$dir/handoff.txt" ] && [ -s "$dir/project.txt" ]; then
        comparison=$(awk '
          FNR == 1 { file++ }
          { key = $1 " " (NF > 2 ? $2 : ""); value[file, key] = (NF > 2 ? $3 " " $4 : $2); keys[key] = 1 }
          END {
            worst = 0; ports = 0; unmatched = 0
            for (key in keys) {
              if (key !~ /^(setup|hold) $/) ports++
              if (!((1, key) in value) || !((2, key) in value)) { unmatched++; continue }
              split(value[1, key], a, " "); split(value[2, key], b, " ")
              for (i = 1; i <= 2; i++) {
                if (a[i] == b[i]) continue
                if (a[i] == "none" || b[i] == "none") { unmatched++; continue }
                d = a[i] > b[i] ? a[i] - b[i] : b[i] - a[i]
                if (d > worst) worst = d
              }
            }
            printf "%d %.4f %d\n", ports, worst, unmatched
          }' "$dir/handoff.txt" "$dir/project.txt")
        read -r ports difference unmatched <<<"$comparison"
        if [ "$unmatched" -gt 0 ]; then
          notes="$notes, $unmatched port checks timed in one session only"
        fi
        setup=$(awk '$1 == "setup" { print $2 }' "$dir/handoff.txt")
        hold=$(awk '$1 == "hold" { print $2 }' "$dir/handoff.txt")
        if ! awk -v d="$difference" 'BEGIN { exit !(d <= 0.01) }'; then
          notes="$notes, slack differs from the project SDC"
        fi
      fi

      verdict=PASS
      if [ -n "$notes" ]; then
        verdict="FAIL (${notes#, })"
        failed=1
      fi
      printf '%s: %s, setup WNS %s ps, hold WNS %s ps, %s ports, largest difference from the project SDC %s ps\n' \
        "$name" "$verdict" "$setup" "$hold" "$ports" "$difference"
      if [ -n "$notes" ]; then
        echo "  read $(cat "$dir/sdc"), first messages:"
        cat "$dir/handoff.messages" "$dir/project.messages" | head -5 | sed 's/^/  /'
      fi
    done
  done
done

if [ "$failed" = 0 ]; then
  echo "handoff sdc: PASS"
else
  echo "handoff sdc: FAIL"
fi
exit $failed
