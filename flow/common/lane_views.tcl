# Lane timing view for one corner, and its abstract

# Only the named corner's libraries are read, because with both loaded the
# fast view gets the slow clock-to-output. The clock has no driving cell and
# no derate here: the top times the lane's arcs with its own driver and its
# own 5% derate on the lane as a cell.

set corner $::env(VIEW_CORNER)
set views $::env(LANE_VIEWS)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LANE_DB)

create_clock -name core_clk -period 1000 [get_ports core_clk]

# Routed views take the built tree and the extracted SPEF. Views of the
# placed lane, which CI uses to place the top early, have neither.
if {[file exists $::env(LANE_SPEF)]} {
  set_propagated_clock [all_clocks]
  read_spef $::env(LANE_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

write_timing_model -library_name txs_lane_$corner -cell_name txs_lane $views/txs_lane_$corner.lib

# The abstract keeps each shape as drawn, without layer bloat, so that the
# top sees M6 and M7 over the lane as free. The writer gives the macro no
# SYMMETRY, which would allow R0 alone. We add X and Y, so that lanes 2
# and 3 can be placed mirrored.
if {$corner eq "slow"} {
  set lef $views/txs_lane.lef
  write_abstract_lef $lef
  set file [open $lef]
  set text [read $file]
  close $file
  regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;" text
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
}
