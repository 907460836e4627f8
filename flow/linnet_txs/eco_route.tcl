# Top: detailed-route ECO on the routed, filled database
#
# The detailed router can end with a few markers that its last passes no
# longer move: on the top, M5 shorts where a wire over a lane jogs through
# the lane's M5 obstruction. This stage takes the nets named in the
# router's report, removes their wires and routes them again with the
# flow's detailed-routing settings; every other wire stays as it is. With
# no marker it only copies the database.
#
#   in:  ECO_IN_DB (5_3_fillcell.odb), ECO_IN_DRC (5_route_drc.rpt)
#   out: ECO_OUT_DB (5_route.odb), ECO_OUT_DRC (5_4_eco_drc.rpt)
#
# Run through the flow's Makefile (make top-route), which sets the
# platform's variables.

proc eco_env {name} {
  return [expr {[info exists ::env($name)] && $::env($name) ne ""}]
}

read_db $::env(ECO_IN_DB)
set block [ord::get_db_block]

# Nets on the markers
set names {}
set file [open $::env(ECO_IN_DRC)]
foreach line [split [read $file] \n] {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name]} {
      # The report escapes brackets; the database does not.
      set name [string map {\\[ [ \\] ]} $name]
      if {[lsearch -exact $names $name] < 0} { lappend names $name }
    }
  }
}
close $file

set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: net $name of the router's report is not in the database"
  }
  if {[$net isSpecial]} continue
  lappend nets $net
}
puts "ECO: [llength $nets] signal nets on the router's markers"

if {[llength $nets] > 0} {
  # The global routes stay in the database; the detailed router follows
  # them for the nets whose wires are removed.
  set guided 0
  foreach net $nets {
    if {[llength [$net getGuides]] > 0} { incr guided }
  }
  if {$guided != [llength $nets]} {
    error "ECO: only $guided of [llength $nets] nets have global routes in the database"
  }
  foreach net $nets {
    puts "ECO: routing [$net getName] again"
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }

  # The flow's detailed-routing settings (detail_route.tcl)
  set args [list -output_drc $::env(ECO_OUT_DRC) -verbose 1 -drc_report_iter_step 5]
  if {[eco_env DETAILED_ROUTE_END_ITERATION]} {
    lappend args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  if {[eco_env OR_SEED]} { lappend args -or_seed $::env(OR_SEED) }
  if {[eco_env VIA_IN_PIN_MIN_LAYER]} {
    lappend args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
  }
  if {[eco_env VIA_IN_PIN_MAX_LAYER]} {
    lappend args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
  }
  detailed_route {*}$args
} else {
  set file [open $::env(ECO_OUT_DRC) w]
  close $file
}

write_db $::env(ECO_OUT_DB)
