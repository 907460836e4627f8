# Worst setup slack from each broadcast register of the read sequencer

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_broadcast.rpt
set out [open $report w]

# One line per register group and lane copy. Where synthesis merged the
# copies, only the surviving one is found.
foreach register {start_q size_q quant_q rounding_q dequant_q} {
  for {set lane 0} {$lane < 4} {incr lane} {
    set cells [get_cells -quiet "u_read_seq.gen_broadcast*$lane*.$register*"]
    if {[llength $cells] == 0} continue
    set paths [find_timing_paths -from $cells -path_delay max -scenes slow -group_path_count 1]
    if {[llength $paths] == 0} continue
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $out [format "%-12s lane %d  %3d flops  slack %7.1f ps  to %s" $register $lane [llength $cells] $slack $endpoint]
  }
}
close $out
