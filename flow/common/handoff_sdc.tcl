# Stand-alone SDC of one level, mode and corner for the hand-off

set corner $::env(HANDOFF_CORNER)
set mode_sdc $::env(HANDOFF_MODE_SDC)
set out $::env(HANDOFF_SDC)
set scratch $::env(HANDOFF_SCRATCH)
file mkdir $scratch

# Libraries
# With scan_en at 1, OpenSTA passes no rising edge through an ICG, because
# the condition on its falling arc disables the default arc, and every
# register behind the gate drops out of the mean arrival. As in sign-off,
# each library that holds the condition is read from a copy without it.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  set file [open $lib rb]
  set text [read $file]
  close $file
  if {[string match *.gz $lib]} { set text [zlib gunzip $text] }
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count > 0} {
    set lib $scratch/[regsub {\.gz$} [file tail $lib] {}]
    set file [open $lib wb]
    puts -nonewline $file $text
    close $file
    puts "ICG condition removed $count times: $lib"
  }
  read_liberty $lib
}

# Routed level and its extracted wires
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Project constraints
# The port budgets come from at_mean_arrival of the sign-off installation,
# which names a reference register whose propagated clock arrival the timer
# adds. It does so only once the tree is declared built, and then also
# propagates every clock. OpenSTA writes the constraints back out below, and
# each reference pin is replaced by its arrival at this corner.
set ::clock_tree_built 1
source $mode_sdc

set raw $scratch/[file tail $out].raw
write_sdc -no_timestamp -digits 4 $raw
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Propagated arrival of a clock's rising edge at a register clock pin, the
# earliest for min and the latest for max, in ps
proc reference_arrival {pin_name clock side} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![string match "* $clock ^ (clock prop) *" [$path tag]]} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  if {$found eq ""} { error "no $side arrival of $clock at $pin_name" }
  return $found
}

# Reference pins to numbers
# OpenSTA adds the reference pin's early arrival to a -min delay and its
# late arrival to a -max delay, at inputs and outputs alike. An input delay
# grows by it and an output delay shrinks by it, so that the required time
# at an output keeps its place against the capture edge.
set file [open $raw]
set lines [split [string trimright [read $file] \n] \n]
close $file
set body {}
set arrivals [dict create]
foreach line $lines {
  if {[regexp {^#+$} $line] || [string match "# Created by*" $line]} continue
  if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
          $line -> command value options pin rest]} {
    lappend body $line
    continue
  }
  if {[string match "*-clock_fall*" $options] || ![regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock]} {
    error "reference pin on a falling or missing clock edge: $line"
  }
  set sides {}
  foreach side {min max} {
    if {[regexp -- "-${side}( |\$)" $options]} { lappend sides $side }
  }
  if {$sides eq {}} {
    set sides {min max}
    set options "$options -add_delay"
  }
  foreach side $sides {
    set arrival [reference_arrival $pin $clock $side]
    dict set arrivals $clock $pin $side $arrival
    set delay [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
    set side_options [regsub -all { -m(in|ax)( |$)} $options { }]
    lappend body [format "%s %.4f %s -%s %s" $command $delay [string trim $side_options] $side $rest]
  }
}

# Output checks
# Only ports, leaf pins, leaf cells, clocks and library cells may be named,
# with no file, variable or procedure of the project or the tool.
set text [join $body \n]
foreach word {reference_pin get_nets ::env at_mean_arrival mean_clock_arrival} {
  if {[string first $word $text] >= 0} { error "written SDC still holds '$word'" }
}
if {[regexp -line {^\s*source\s} $text]} { error "written SDC sources a file" }
if {[regexp {[\s\{"]/[A-Za-z]} $text match]} { error "written SDC holds an absolute path: $match" }
foreach {match kind name} [regexp -all -inline {\[(get_pins|get_cells) \{([^\}]+)\}\]} $text] {
  set objects [$kind -quiet $name]
  if {[llength $objects] == 0} { error "written SDC names $kind $name, which matches nothing" }
  foreach object $objects {
    if {[get_property $object is_hierarchical]} { error "written SDC names a module's pin or instance: $name" }
  }
}

# Header and file
set level [current_design]
set source_name constraints/[file tail $mode_sdc]
set mode [lindex [split [file rootname [file tail $mode_sdc]] _] end]
set mode_title [dict get {func functional shift "scan shift"} $mode]
set file [open $out.part w]
puts $file "# $level, $mode_title mode, $corner corner (ps, fF)"
puts $file "# Generated by flow/common/handoff_sdc.tcl from $source_name,"
puts $file "# read on the routed database with its $corner SPEF."
puts $file "# Port delays count from the ideal clock edge. Each holds its budget from"
puts $file "# $source_name moved by the propagated clock arrival at the"
puts $file "# register nearest the mean arrival, added at inputs and subtracted at outputs:"
dict for {clock pins} $arrivals {
  dict for {pin sides} $pins {
    puts $file [format "#   %s at %s, %.4f early (-min), %.4f late (-max)" \
                  $clock $pin [dict get $sides min] [dict get $sides max]]
  }
}
puts $file $text
close $file
file rename -force $out.part $out
puts "written $out with [llength $body] lines"
