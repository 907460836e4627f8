# Memory clocks, then timing repair on the built tree

# Memory clock pins onto register leaves
# Each pin goes to the leaf net whose driver is nearest, so the memory is
# clocked within a few picoseconds of the flops around it.
set block [ord::get_db_block]
set leaf_nets {}
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL"} {
    dict set leaf_nets [$net getName] $net
  }
}

foreach entry $::memory_clock_pins {
  lassign $entry inst_name mterm
  set inst [$block findInst $inst_name]
  set iterm [$inst getITerm $mterm]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  dict for {name net} $leaf_nets {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [$driver getAvgXY] found x y
      if {!$found} continue
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  $iterm connect $best
  puts "connect $inst_name/[$mterm getName] to [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um from its driver"
}

# Constraints again
# The port budgets follow the built tree, so the SDC is read again now that
# it can name a reference register.
set ::clock_tree_built 1
source $::env(TXS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
