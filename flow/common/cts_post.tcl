# Macro clocks, then timing repair on the built tree

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latest arrival of a rising core_clk edge at the pin, in ps
proc arrival_ps {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![string match "* core_clk ^ *" [$path tag]]} continue
    set arrival [expr {[$path arrival] * 1e12}]
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
  }
  $paths finish
  return $latest
}

# A level may balance its leaves (the top does,
# flow/linnet_txs/cts_balance.tcl): before the macros are hung on the tree,
# or with TXS_BALANCE_GATED at 1 once their clock wires have repeaters.
set balance_late [expr {[info exists ::env(TXS_BALANCE_GATED)] && $::env(TXS_BALANCE_GATED) == 1}]
if {[info exists ::env(CTS_BALANCE_TCL)] && !$balance_late} {
  source $::env(CTS_BALANCE_TCL)
}

# Register arrival
# Arrivals are read off the timing graph, which must be up to date first.
sta::worst_slack_cmd max
set flop_total 0.0
set flop_count 0
set flop_arrivals {}
# Every macro clock pin is on core_clk.
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  set arrival [arrival_ps $pin]
  if {$arrival eq ""} continue
  lappend flop_arrivals $arrival
  set flop_total [expr {$flop_total + $arrival}]
  incr flop_count
}
set flop_arrival [expr {$flop_total / $flop_count}]
puts [format "register clock arrival %.1f ps over %d pins, %.1f to %.1f ps" $flop_arrival $flop_count \
  [tcl::mathfunc::min {*}$flop_arrivals] [tcl::mathfunc::max {*}$flop_arrivals]]

# Tree nets and their arrival at the driver
set tree_nets {}
foreach net [$block getNets] {
  if {![string match clknet_*core_clk [$net getName]]} continue
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set sta_pin [get_pins -of_objects [get_cells [[$driver getInst] getName]] -filter "direction == output"]
    set arrival [arrival_ps $sta_pin]
    lassign [$driver getAvgXY] found x y
    if {$arrival ne "" && $found} { lappend tree_nets [list $net $arrival $x $y] }
  }
}

# Advance of each macro's own tree
# A memory is clocked at its pin. A hardened lane clocks its flops its own
# latency after its pin, which the lane's view flow wrote for the slow corner.
# The lanes' result pins start the decision unit's deepest cone, so each
# lane is clocked a further 25 ps early.
set advance [dict create]
if {[info exists ::env(LANE_VIEWS)] && [file exists $::env(LANE_VIEWS)/txs_lane_latency.tcl]} {
  source $::env(LANE_VIEWS)/txs_lane_latency.tcl
  dict set advance txs_lane [expr {$::lane_clock_latency_ps + 25.0}]
}
# A level may clock its memories early too (TXS_MEMORY_CLOCK_ADVANCE, ps),
# which their 50 ps of hold needs and their setup allows.
if {[info exists ::env(TXS_MEMORY_CLOCK_ADVANCE)] && $::env(TXS_MEMORY_CLOCK_ADVANCE) > 0} {
  foreach entry $::memory_clock_pins {
    set master_name [[[$block findInst [lindex $entry 0]] getMaster] getName]
    if {$master_name ne "txs_lane"} { dict set advance $master_name $::env(TXS_MEMORY_CLOCK_ADVANCE) }
  }
}

# Macro clock pins onto the tree
# Each pin gets a clock buffer of its own, placed beside it, so it loads no
# leaf. A lane's pin may lie 100 um from the nearest tree net, so estimates
# are not enough. We rank the tree nets by their arrival plus 30 ps for the
# buffer and 0.3 ps/um of wire, hang the buffer on each of the six best in
# turn, and keep the one whose arrival at the pin comes closest to the
# flops' mean less the macro's advance.
proc macro_pin_arrival {inst_name mterm_name} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach pin [get_pins -of_objects [get_cells $inst_name]] {
    if {[get_property $pin lib_pin_name] eq $mterm_name} { return [arrival_ps $pin] }
  }
  return ""
}

set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set index 0
foreach entry $::memory_clock_pins {
  lassign $entry inst_name mterm
  set inst [$block findInst $inst_name]
  set iterm [$inst getITerm $mterm]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set master_name [[$inst getMaster] getName]
  set target [expr {$flop_arrival - ([dict exists $advance $master_name] ? [dict get $advance $master_name] : 0.0)}]

  set ranked {}
  foreach candidate $tree_nets {
    lassign $candidate net arrival x y
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    lappend ranked [list [expr {abs($arrival + 30.0 + 0.3 * $distance - $target)}] $net $distance]
  }
  set ranked [lrange [lsort -real -index 0 $ranked] 0 5]

  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
  set net [odb::dbNet_create $block "macro_clock_$index"]
  $net setSigType CLOCK
  foreach buffer_pin [$buffer getITerms] {
    if {[$buffer_pin isInputSignal]} { set buffer_input $buffer_pin }
    if {[$buffer_pin isOutputSignal]} { $buffer_pin connect $net }
  }
  $iterm connect $net
  set box [$inst getBBox]
  set gap [ord::microns_to_dbu 1.5]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set buffer_x [expr {[$box xMin] - $gap - [$buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$box xMax] + $gap}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED

  set best ""
  foreach candidate $ranked {
    lassign $candidate estimate tree_net distance
    $buffer_input connect $tree_net
    set arrival [macro_pin_arrival $inst_name [$mterm getName]]
    $buffer_input disconnect
    if {$arrival eq ""} continue
    if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
      set best $tree_net
      set best_arrival $arrival
      set best_distance $distance
    }
  }
  $buffer_input connect $best
  puts [format "%s/%s on %s: %.1f ps at the pin against %.1f ps, %.1f um away" \
    $inst_name [$mterm getName] [$best getName] $best_arrival $target $best_distance]
  incr index
}

# Long macro clock wires
# A level may cap the clock wires (MACRO_CLOCK_MAX_WIRE, um). The top's
# macro clock buffers reach tree nets up to 150 um away, and such a wire
# gave a buffer's input 515 ps of slew (run 16), so it gets repeaters.
if {[info exists ::env(MACRO_CLOCK_MAX_WIRE)]} {
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length $::env(MACRO_CLOCK_MAX_WIRE)
  foreach entry $::memory_clock_pins {
    lassign $entry inst_name mterm
    puts "$inst_name/[$mterm getName] after repeaters: [macro_pin_arrival $inst_name [$mterm getName]] ps"
  }
}
global_connect

if {[info exists ::env(CTS_BALANCE_TCL)] && $balance_late} {
  source $::env(CTS_BALANCE_TCL)
  global_connect
}

# Scan chains by leaf
# With TXS_SCAN_RESTITCH at 1 (off by default, flow/linnet_txs/config.mk)
# the chains are stitched again leaf by leaf before the hold repair
# (flow/common/scan_restitch.tcl).
if {[info exists ::env(TXS_SCAN_RESTITCH)] && $::env(TXS_SCAN_RESTITCH) == 1} {
  source $::env(TXS_FLOW)/common/scan_restitch.tcl
}

# Constraints again
# The port budgets follow the built tree, so the SDC is read again now that
# it can name a reference register.
set ::clock_tree_built 1
source $::env(TXS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Scan-in and bank input paths across the clock gates' skew need more hold
# buffers than the default cap of 20% of the instances.
# With TXS_HOLD_DELAY_CELLS at 1 (the top's setting): the R flavour's delay cells
# (HB1xp67 to HB4xp67, barred with the other xp cells by the flow's
# don't-use list) are freed for this repair, so that a hold miss of 120 ps
# (cfg_clk's hold uncertainty) takes a few cells instead of ten BUFx2.
if {[info exists ::env(TXS_HOLD_DELAY_CELLS)] && $::env(TXS_HOLD_DELAY_CELLS) == 1} {
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
}
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
