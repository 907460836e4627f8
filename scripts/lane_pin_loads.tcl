# Load on each lane output pin at the top, from the top's extraction
#
#   run through the top's flow ('run' with RUN_SCRIPT), LOADS_DB=6_final.odb
#   LOADS_SPEF=its SPEF LOADS_OUT=table file
#
# Writes one line a lane output pin: lane, pin, pin group, wire and pin
# capacitance of its top net in fF, and the net's driver-to-load Manhattan
# extent in um. Fails when a file is missing or no lane pin is found.

foreach name {LOADS_DB LOADS_SPEF LOADS_OUT} {
  if {![info exists ::env($name)]} { error "lane_pin_loads: $name is not set" }
}
foreach name {LOADS_DB LOADS_SPEF} {
  if {![file exists $::env($name)]} { error "lane_pin_loads: $::env($name) does not exist" }
}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LOADS_DB)
read_spef $::env(LOADS_SPEF)

set out [open $::env(LOADS_OUT) w]
puts $out "lane pin group wire_ff pin_ff extent_um"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "txs_lane"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin_name [[$iterm getMTerm] getName]
    regsub {\[[0-9]+\]$} $pin_name "" group
    set sta_net [get_nets [$net getName]]
    # Wire and pin capacitance at the slow corner, in fF
    set wire [expr {[$sta_net wire_capacitance [sta::cmd_scene] max] * 1e15}]
    set pins [expr {[$sta_net pin_capacitance [sta::cmd_scene] max] * 1e15}]
    set xs {}
    set ys {}
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] found x y
      if {$found} { lappend xs $x; lappend ys $y }
    }
    set extent [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                                           + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    puts $out [format "%s %s %s %.2f %.2f %.1f" [$inst getName] $pin_name $group $wire $pins $extent]
    incr count
  }
}
close $out
if {$count == 0} { error "lane_pin_loads: no lane output pin in $::env(LOADS_DB)" }
puts "lane_pin_loads: $count pins written to $::env(LOADS_OUT)"
