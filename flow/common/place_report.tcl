# Placed timing, cell mix and utilization of one level

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_summary.rpt
file delete $report

# Timing over both corners, setup then hold
foreach side {max min} {
  report_worst_slack -$side -digits 1 >> $report
  report_tns -$side -digits 1 >> $report
}

report_checks -scenes slow -path_delay max -group_path_count 8 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/3_place_slow_paths.rpt
report_checks -scenes slow -path_delay max -unique_paths_to_endpoint -group_path_count 200 \
  -format end > $::env(REPORTS_DIR)/3_place_slow_ends.rpt

# Cell mix
set counts [dict create]
set logic 0
set logic_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  incr logic
  set logic_area [expr {$logic_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor
  dict incr counts $flavor
}

set out [open $report a]
puts $out "standard cells $logic, area [format %.1f $logic_area] um2"
dict for {flavor count} $counts {
  puts $out "  $flavor $count ([format %.1f [expr {100.0 * $count / $logic}]]%)"
}
puts $out "scan flops [llength [get_cells -filter {ref_name =~ SDFH*}]]"
close $out

report_design_area >> $report
puts [exec cat $report]
