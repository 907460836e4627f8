# Timing view of a block for one corner, and its abstract

# Only the named corner's libraries are read, because with both loaded the
# fast view gets the slow clock-to-output. The clock has no driving cell and
# no derate here: the top times the lane's arcs with its own driver and its
# own 5% derate on the lane as a cell.

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set cell $::env(DESIGN_NAME)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

create_clock -name core_clk -period 1000 [get_ports core_clk]

if {$cell eq "linnet_txs"} {
  create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
}

# Routed views take the built tree and the extracted SPEF. Views of the
# placed lane, which CI uses to place the top early, have neither.
if {[file exists $::env(VIEW_SPEF)]} {
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Clock latency
# The top clocks each lane earlier than its own flops by the lane's mean
# register arrival on core_clk at the slow corner. A placed lane has no
# tree, and then no latency is written.
if {$corner eq "slow"} {
  file delete $views/${cell}_latency.tcl
}
if {$cell eq "txs_lane" && $corner eq "slow" && [file exists $::env(VIEW_SPEF)]} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![string match "* core_clk ^ *" [$path tag]]} continue
      set arrival [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    $paths finish
    if {$latest eq ""} continue
    set total [expr {$total + $latest}]
    incr count
  }
  if {$count == 0} { error "no register clock arrival on core_clk" }
  set file [open $views/${cell}_latency.tcl w]
  puts $file [format "set ::lane_clock_latency_ps %.1f" [expr {$total / $count}]]
  close $file
}

write_timing_model -library_name ${cell}_$corner -cell_name $cell $views/${cell}_$corner.lib

# Abstract
# The abstract keeps each shape as drawn, without layer bloat, so that the
# top sees M6 and M7 over the lane as free. The writer gives the macro no
# SYMMETRY, which would allow R0 alone. We add X and Y, so that lanes 2
# and 3 can be placed mirrored.
if {$corner eq "slow"} {
  set lef $views/$cell.lef
  write_abstract_lef $lef
  set file [open $lef]
  set text [read $file]
  close $file
  regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;" text
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
}
