# Worst setup slack from each register that the spine fans out to every lane

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_broadcast.rpt
set out [open $report w]

# Register groups by name: the read sequencer's pass parameters and read
# bus, and the register file's table port. Synthesis merged the per-lane
# copies of the pass parameters, so one set drives all lanes, and names
# the crossbar and table registers after the ports they drive.
set groups {
  start_q     u_read_seq.gen_broadcast*.start_q*
  size_q      u_read_seq.gen_broadcast*.size_q*
  quant_q     u_read_seq.gen_broadcast*.quant_q*
  rounding_q  u_read_seq.gen_broadcast*.rounding_q*
  dequant_q   u_read_seq.gen_broadcast*.dequant_q*
  rd_data     u_read_seq.rd_data*
  tbl_we      u_regfile.tbl_we*
  tbl_re      u_regfile.tbl_re$*
  tbl_sel     u_regfile.tbl_sel*
  tbl_half    u_regfile.tbl_half*
  tbl_addr    u_regfile.tbl_addr*
  tbl_wdata   u_regfile.tbl_wdata*
}

set lanes [lsort [lmap cell [get_cells gen_lane*] {get_full_name $cell}]]
foreach {register pattern} $groups {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    puts $out [format "%-12s not found" $register]
    continue
  }
  foreach lane $lanes {
    set pins [get_pins -quiet "$lane/*" -filter "direction == input"]
    set paths [find_timing_paths -from $cells -to $pins -path_delay max -scenes slow -group_path_count 1]
    if {[llength $paths] == 0} continue
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $out [format "%-12s %3d flops  %-18s slack %7.1f ps  to %s" $register [llength $cells] $lane $slack $endpoint]
  }
}
close $out
