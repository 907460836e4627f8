# Repair of the markers that detailed routing leaves at its pass limit
#
# The stock step stops after DETAILED_ROUTE_END_ITERATION passes, and any
# markers it leaves stay in the sign-off's DRC and LVS (run 30: 6 markers,
# two shorts, north of lane 0). This step reads the router's report; if it
# lists markers, the wires of every net that a marker names are destroyed
# on the routed database (with those of every net that has a pin on a cell
# within TXS_REPAIR_MARGIN um of a marker, 0 by default), and detailed
# routing runs again.
#
# A pin without an access point (DRT-1231) can stop the router on a net
# that it was not asked to change. The step then names the pin in
# 5_2_route_repair_pins.txt and fails; the Makefile runs it again in a new
# session, which destroys the wires of those pins' nets too.
# With no markers the step writes nothing, and 5_2_route.odb stays the
# router's own.
#
#   in:  5_2_route.odb, $REPORTS_DIR/5_route_drc.rpt,
#        $RESULTS_DIR/5_2_route_repair_pins.txt (pins of earlier rounds)
#   out: 5_2_route.odb (the router's copy kept as 5_2_route_drt.odb),
#        $REPORTS_DIR/5_2_route_repair.rpt, and the repair's marker report
#        $REPORTS_DIR/5_2_route_repair_drc.rpt

source $::env(SCRIPTS_DIR)/load.tcl

set report_in $::env(REPORTS_DIR)/5_route_drc.rpt
set summary_file $::env(REPORTS_DIR)/5_2_route_repair.rpt
set repair_drc $::env(REPORTS_DIR)/5_2_route_repair_drc.rpt
set pins_file $::env(RESULTS_DIR)/5_2_route_repair_pins.txt
set router_db $::env(RESULTS_DIR)/5_2_route_drt.odb
set margin [expr {[env_var_exists_and_non_empty TXS_REPAIR_MARGIN] ? $::env(TXS_REPAIR_MARGIN) : 0}]

# Markers, boxes and named nets of a marker report
proc txs_read_markers {file} {
  if {![file exists $file]} { error "route repair: no marker report $file" }
  set fh [open $file]
  set nets {}
  set boxes {}
  set markers 0
  foreach line [split [read $fh] \n] {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      incr markers
    } elseif {[string match "srcs:*" $line]} {
      foreach source [lrange $line 1 end] {
        if {[string match "net:*" $source]} {
          lappend nets [string range $source 4 end]
        }
      }
    } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line all x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    } elseif {$line ne ""} {
      close $fh
      error "route repair: unparsed line in $file: $line"
    }
  }
  close $fh
  return [list $markers [lsort -unique $nets] $boxes]
}

# A net by the name that a report gives; the database keeps the brackets
# of a flattened name escaped.
proc txs_find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

# The net on a pin that a DRT-1231 line names
proc txs_pin_net {block pin} {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} { set iterm [$block findITerm [string map {\\ ""} $pin]] }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "route repair: pin $pin of a DRT-1231 line has no net in the database"
  }
  return [$iterm getNet]
}

# Nets with a pin on a standard cell within margin um of a box
proc txs_nearby_nets {block boxes margin} {
  set nets {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [ord::microns_to_dbu [expr {$x0 - $margin}]]
    set y0 [ord::microns_to_dbu [expr {$y0 - $margin}]]
    set x1 [ord::microns_to_dbu [expr {$x1 + $margin}]]
    set y1 [ord::microns_to_dbu [expr {$y1 + $margin}]]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set b [$inst getBBox]
      if {[$b xMax] < $x0 || [$b xMin] > $x1 || [$b yMax] < $y0 || [$b yMin] > $y1} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend nets $net }
      }
    }
  }
  return $nets
}

lassign [txs_read_markers $report_in] markers names boxes
set summary [open $summary_file a]
fconfigure $summary -buffering line
puts $summary "Route repair, [clock format [clock seconds] -gmt 1]: $markers markers in [file tail $report_in]"
if {$markers == 0} {
  puts $summary "Nothing to repair: 5_2_route.odb is the router's own."
  close $summary
  puts "route repair: no markers"
  exit
}

# Each round starts from the router's own database.
if {![file exists $router_db]} {
  file copy $::env(RESULTS_DIR)/5_2_route.odb $router_db
}
load_design [file tail $router_db] 5_1_grt.sdc
set block [ord::get_db_block]

set nets {}
foreach name $names {
  set net [txs_find_net $block $name]
  if {$net eq "NULL"} {
    close $summary
    error "route repair: net $name of the marker report is not in the database"
  }
  lappend nets $net
}
if {$margin > 0} {
  set nets [concat $nets [txs_nearby_nets $block $boxes $margin]]
}
set pins {}
if {[file exists $pins_file]} {
  set fh [open $pins_file]
  set pins [split [string trim [read $fh]] \n]
  close $fh
  foreach pin $pins { lappend nets [txs_pin_net $block $pin] }
}

set destroyed {}
foreach net [lsort -unique $nets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  lappend destroyed [$net getName]
}
puts $summary "wires of [llength $destroyed] nets destroyed ([llength $pins] pins of earlier rounds' DRT-1231 lines):"
foreach name $destroyed { puts $summary "  $name" }

set start [clock seconds]
file delete $repair_drc
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $repair_drc -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)} message]
set log [utl::teeStringEnd]
if {$failed} {
  set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
  if {![string match "*DRT-1231*" $message] || [llength $found] == 0} {
    puts $summary "detailed route stopped: $message"
    close $summary
    error "route repair: detailed route stopped: $message"
  }
  set fh [open $pins_file a]
  foreach {all pin} $found {
    puts $fh $pin
    puts $summary "detailed route stopped after [expr {[clock seconds] - $start}] s (DRT-1231) on pin $pin"
  }
  close $fh
  close $summary
  error "route repair: DRT-1231, the next round destroys the pin's net too"
}

lassign [txs_read_markers $repair_drc] left left_names left_boxes
puts $summary "detailed route [expr {[clock seconds] - $start}] s: $left markers left"
if {![design_is_routed]} {
  close $summary
  error "route repair: the design has unrouted nets"
}
if {$left > 0} {
  puts $summary "Markers left: $left (they stay in the sign-off's DRC)"
}
close $summary
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
