# Scan inputs of a tree database, without the hold repair's buffers
#
# Run through the flow's Makefile ('run' with RUN_SCRIPT, which sets the
# platform's variables and the level's SDC, TXS_SDC) in the level's folder:
#   PAIRS_DB=4_1_cts.odb PAIRS_OUT=file make -f .../flow/Makefile ... run \
#     RUN_SCRIPT=scripts/scan_pairs.tcl RUN_LOG_NAME_STEM=scan_pairs
#
# The hold buffers (hold<N>) are taken out, each buffer's loads moved to
# its input net (those that drive a port stay), the wires estimated from
# placement, and the flow's SDC read as in the tree step. For each scan
# flop it writes one line:
#   flop hold_slack_ps clock_arrival_ps driver_flop leaf_net gate x_um y_um
# hold_slack_ps is the worst hold slack at the scan input over the corners
# loaded, clock_arrival_ps the latest clock arrival at the flop's clock
# pin, driver_flop the flop (or other cell) that drives the scan input
# through buffers, leaf_net the clock net on the flop's clock pin, and
# gate the clock gate above it, or root:NET for a free register.
# scripts/scan_order_model.py reads the file. The script fails when the
# database holds no scan flop.

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(PAIRS_DB)] 3_place.sdc
set block [ord::get_db_block]

set removed 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getBTerms]] > 0} continue
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} { lappend loads $iterm }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts "scan_pairs: $removed hold buffers taken out"

estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(TXS_SDC)
set_propagated_clock [all_clocks]

proc pairs_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} { return "root:[$net getName]" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return none }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} { return [$source getName] }
    set net [[$source findITerm A] getNet]
  }
  return none
}

proc pairs_driver {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return - }
    set source [$driver getInst]
    if {[string match BUF* [[$source getMaster] getName]]} {
      set net [[$source findITerm A] getNet]
      continue
    }
    return [$source getName]
  }
  return -
}

set out [open $::env(PAIRS_OUT) w]
set count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} continue
  set name [$inst getName]
  set slack [expr {[get_property [get_pins $name/SI] slack_min]}]
  set arrival [expr {[get_property [get_pins $name/CLK] arrival_max_rise]}]
  lassign [$inst getLocation] x y
  puts $out [format "%s %.2f %.2f %s %s %s %.3f %.3f" $name $slack $arrival \
    [pairs_driver $net] [[[$inst findITerm CLK] getNet] getName] [pairs_gate $inst] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr count
}
close $out
if {$count == 0} { error "scan_pairs: no scan flop in $::env(PAIRS_DB)" }
puts "scan_pairs: $count scan flops written to $::env(PAIRS_OUT)"
