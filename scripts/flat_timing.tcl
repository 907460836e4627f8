# Flat timing of linnet_txs with its lanes' netlists, one mode and corner a session

set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out
set summary [open $out/summary.txt w]

# Every stage's messages are kept, and a warning from any of them fails the
# check, because a pattern that matches nothing only warns in OpenSTA and
# then drops its exception.
proc run_stage {stage script} {
  global out summary
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  set file [open $out/$stage.log w]
  puts -nonewline $file $text
  close $file
  set warnings [regexp -all -line {^Warning} $text]
  puts $summary "warnings_$stage $warnings"
  if {$warnings} {
    puts "$stage: $warnings warnings, see $out/$stage.log"
    foreach line [lrange [regexp -all -inline -line {^Warning.*$} $text] 0 4] { puts "  $line" }
  }
  if {$failed} { error "$stage: $message" }
}

# Libraries
# The Liberty files of this kit carry timing groups on output pins, which
# OpenSTA reports once for each and then ignores.
suppress_msg 1212
run_stage libraries {
  foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
}

# Netlists
# Unknown modules stop the link, so a lane can't be timed as a black box.
run_stage netlists {
  read_verilog $::env(TOP_NETLIST)
  read_verilog $::env(LANE_NETLIST)
  link_design -no_black_boxes linnet_txs
}
set lanes [get_cells -filter "ref_name == txs_lane" *]
if {[llength $lanes] != 3} { error "found [llength $lanes] lane instances, not 3" }
foreach lane $lanes {
  if {[$lane is_leaf]} { error "[get_full_name $lane] is a leaf cell, not the lane netlist" }
}
puts "lanes: [join [lmap lane $lanes {get_full_name $lane}] {, }]"

# Parasitics
# The top's SPEF names the lanes as instances. Each lane's own SPEF is read
# under its instance, whose name carries brackets from the generate loop
# (gen_lane[0].u_lane). read_spef takes that name as written, unescaped.
proc read_parasitics {stage} {
  global lanes
  if {!$::env(FLAT_SPEF)} return
  run_stage $stage {
    read_spef $::env(TOP_SPEF)
    foreach lane $lanes { read_spef -path [get_full_name $lane] $::env(LANE_SPEF) }
  }
}
read_parasitics parasitics

# Constraints
# The SDC measures port budgets from the mean register arrival on the built
# tree, so the flag is set before it is read, as in the flow after CTS.
set ::clock_tree_built 1
run_stage constraints {
  source $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]

  # The lane's cost memories have a typical view only. The lane's own SDC
  # gives them twice the margin, and the top's SDC can't name them.
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_64x64}]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_64x64}]
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts [format "mean register arrival of %s %.1f ps" $name [mean_clock_arrival $name]]
}

# OpenSTA drops the wire of an output port whose set_load comes after its
# SPEF, so every SPEF is read again. The top's alone would cut its nets off
# from the lanes' at the boundary pins.
read_parasitics parasitics_again

# Driver pins by partition
# Outputs that drive no net, such as those of the tree's dummy loads
# (clkload*), have nothing to annotate and are left out.
set parts [list top {*}[lmap lane $lanes {get_full_name $lane}]]
set drivers [dict create]
foreach part $parts { dict set drivers $part 0 }
dict set drivers top [llength [get_ports -filter "direction != output"]]
set floating [dict create]
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set part top
  regexp {^(gen_lane\[\d+\]\.u_lane)/} $name -> part
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_driver]} continue
    if {[$pin net] eq "NULL"} {
      dict set floating $name/[$pin port_name] 1
    } else {
      dict incr drivers $part
    }
  }
  $pins finish
}
puts "[dict size $floating] driver pins without a net left out"

# Annotation
# A driver counts against the partition that holds it when its net, or any
# load on it, has no parasitics.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set missing [dict create]
foreach part $parts { dict set missing $part 0 }
set file [open $out/annotation.rpt]
foreach line [split [read $file] "\n"] {
  if {![regexp {^ (\S+)$} $line -> pin]} continue
  set pin [string map {\\ {}} $pin]
  if {[dict exists $floating $pin]} continue
  set part top
  regexp {^(gen_lane\[\d+\]\.u_lane)/} $pin -> part
  dict incr missing $part
}
close $file
set annotation_ok [expr {$::env(FLAT_SPEF) == 1}]
foreach part $parts {
  set total [dict get $drivers $part]
  set count [dict get $missing $part]
  set share [expr {$total ? 100.0 * ($total - $count) / $total : 0.0}]
  puts [format "annotated %-20s %6d of %6d drivers (%.2f%%)" $part [expr {$total - $count}] $total $share]
  puts $summary [format "annotated_pct %s %.2f" $part $share]
  if {$count} { set annotation_ok 0 }
}
puts $summary "annotation_ok $annotation_ok"

# Slack
foreach {check side} {setup max hold min} {
  set wns [sta::worst_slack -$side]
  set tns [sta::total_negative_slack -$side]
  set violations [sta::endpoint_violation_count $side]
  puts $summary [format "%s %.2f %.2f %d" $check $wns $tns $violations]
  report_checks -path_delay $side -group_path_count 10 -format end > $out/$check.rpt
  report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $out/$check.rpt
}

# Paths across the lane boundary
set lane_inputs [get_pins -of_objects $lanes -filter "direction == input"]
set lane_outputs [get_pins -of_objects $lanes -filter "direction == output"]
set boundary [concat $lane_inputs $lane_outputs]
foreach {check side} {setup max hold min} {
  set report $out/${check}_boundary.rpt
  file delete $report
  foreach pins [list $lane_inputs $lane_outputs] {
    report_checks -path_delay $side -through $pins -group_path_count 5 \
      -endpoint_path_count 1 -format end >> $report
    report_checks -path_delay $side -through $pins -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $report
  }
  set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 1 -sort_by_slack]
  set worst none
  if {[llength $ends]} { set worst [format %.2f [get_property [lindex $ends 0] slack]] }
  puts $summary "${check}_boundary $worst"
}

# Worst paths
# Setup is the check that binds at the slow corner and hold at the fast one,
# so the excerpt shows that check, for all paths and for those that enter or
# leave a lane.
set side [dict get {slow max fast min} $corner]
set excerpt [open $out/excerpt.txt w]
foreach {label through} [list "all paths" {} "across a lane boundary" [list -through $boundary]] {
  puts $excerpt "  worst [dict get {max setup min hold} $side], $label:"
  set ends [find_timing_paths -path_delay $side {*}$through -group_path_count 5 \
    -endpoint_path_count 1 -sort_by_slack]
  foreach path_end [lrange $ends 0 4] {
    puts $excerpt [format "    %9.1f ps  %s -> %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}
close $excerpt

# Unconstrained endpoints
check_setup -unconstrained_endpoints -verbose > $out/unconstrained.rpt
set unconstrained 0
set file [open $out/unconstrained.rpt]
regexp {There are (\d+) unconstrained endpoints} [read $file] -> unconstrained
close $file
puts $summary "unconstrained $unconstrained"

puts $summary "complete 1"
close $summary
