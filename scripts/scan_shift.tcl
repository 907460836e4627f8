# Scan chains of a placed level traced, its netlist and testbench parts written

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set top [$block getName]
set out $::env(SCAN_DIR)
set expected_chains $::env(SCAN_CHAINS)

# Lane segments traced at the lane's own level: chain, length, inverted
set lane_segments [dict create]
if {[info exists ::env(SCAN_LANE_SUMMARY)]} {
  set file [open $::env(SCAN_LANE_SUMMARY)]
  foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+) length (\d+) inverted (\d)} $line -> chain length inverted]} {
      dict set lane_segments $chain [list $length $inverted]
    }
  }
  close $file
}

# Chain elements reached from a net, through buffers, inverters and the
# scan_out gates, which pass the chain while scan_en is high. Each is
# {kind instance-or-port output-pin inverted}.
proc chain_successors {start_net} {
  set found {}
  set queue [list [list $start_net 0]]
  set visited [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {[dict exists $visited [$net getId]]} continue
    dict set visited [$net getId] 1

    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] {} $inverted]
      }
    }

    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master_name] && $pin eq "SI"} {
        lappend found [list flop $inst QN $inverted]
      } elseif {[string match DLL* $master_name] && $pin eq "D"} {
        lappend found [list latch $inst Q $inverted]
      } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        lappend found [list lane $inst "scan_out\[$bit\]" $inverted]
      } elseif {[regexp {^(BUF|HB)} $master_name] && $pin eq "A"} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend queue [list $next $inverted] }
      } elseif {[string match scan_out_gate_* [$inst getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend queue [list $next $inverted] }
      } elseif {[string match INV* $master_name] && $pin eq "A"} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend queue [list $next [expr {!$inverted}]] }
      }
    }
  }
  return $found
}

# Walk every chain from its scan_in pin
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}

set failures 0
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }
if {$chain_count != $expected_chains} {
  puts "scan: $top has $chain_count scan_in pins, $expected_chains expected"
  incr failures
}

set summary [open $out/chains.txt w]
set lengths {}
set parities {}
set chain_flops [dict create]
set on_chains 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set latches 0
  set inverters 0
  set lanes {}
  set length 0
  set inverted 0
  set ending ""
  while {$net ne "NULL" && $ending eq ""} {
    set successors [chain_successors $net]
    if {[llength $successors] == 0} {
      set ending "an open link after [llength $flops] flops"
      break
    }
    if {[llength $successors] > 1} {
      set ending "a fork into [llength $successors] links after [llength $flops] flops"
      break
    }
    lassign [lindex $successors 0] kind element pin step_inverted
    if {$step_inverted} { incr inverters }
    set inverted [expr {$inverted ^ $step_inverted}]
    switch $kind {
      port {
        set ending $element
        break
      }
      flop {
        lappend flops [$element getName]
        incr length
        set inverted [expr {!$inverted}]
      }
      latch {
        incr latches
      }
      lane {
        regexp {\[(\d+)\]} $pin -> bit
        if {![dict exists $lane_segments $bit]} {
          set ending "lane segment $bit without a traced lane chain"
          break
        }
        lassign [dict get $lane_segments $bit] lane_length lane_inverted
        lappend lanes "[$element getName]/$bit"
        incr length $lane_length
        set inverted [expr {$inverted ^ $lane_inverted}]
      }
    }
    if {[llength $flops] > $scan_flops} {
      set ending "a loop"
      break
    }
    set net [[$element findITerm $pin] getNet]
  }
  if {$ending eq ""} {
    set ending "an unconnected pin after [llength $flops] flops"
  }
  if {$ending ne "scan_out\[$chain\]"} {
    puts "scan: chain $chain from scan_in\[$chain\] ends in $ending"
    incr failures
  }
  dict set chain_flops $chain $flops
  incr on_chains [llength $flops]
  lappend lengths $length
  lappend parities $inverted
  puts $summary "chain $chain length $length inverted $inverted flops [llength $flops] lockup_latches $latches inverters $inverters lane_segments {$lanes}"
  puts "scan: chain $chain: $length flops ([llength $flops] here[expr {[llength $lanes] ? ", lane segment [join $lanes]" : ""}]), $latches lockup latches, [expr {$inverted ? "inverting" : "not inverting"}]"
}
close $summary

if {$on_chains != $scan_flops} {
  puts "scan: $on_chains of the $scan_flops scan flops of $top are on a chain"
  incr failures
}
if {$failures > 0} {
  exit 1
}

# Bad-input run: the middle flop of one chain takes its SI from the net
# ahead of the flop before it, which drops that flop from the chain
if {[info exists ::env(SCAN_BREAK)] && $::env(SCAN_BREAK) ne ""} {
  set flops [dict get $chain_flops $::env(SCAN_BREAK)]
  set middle [expr {[llength $flops] / 2}]
  if {$middle < 1} {
    puts "scan: chain $::env(SCAN_BREAK) is too short to break"
    exit 1
  }
  set bypassed [lindex $flops [expr {$middle - 1}]]
  set target [[$block findInst [lindex $flops $middle]] findITerm SI]
  set net [[[$block findInst $bypassed] findITerm SI] getNet]
  $target disconnect
  $target connect $net
  puts "scan: chain $::env(SCAN_BREAK) made to bypass $bypassed in the written netlist"
}

write_verilog $out/netlist.v

# Testbench parameters
set params [open $out/scan_params.svh w]
puts $params "localparam int CHAINS = $chain_count;"
puts $params "localparam logic \[32*CHAINS-1:0\] LENGTHS = {[join [lmap length [lreverse $lengths] {format "32'd%d" $length}] {, }]};"
puts $params "localparam logic \[CHAINS-1:0\] INVERTED = $chain_count'b[join [lreverse $parities] {}];"
puts $params "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
close $params

# Level instance: clocks on the shift clock, scan pins on the testbench,
# other inputs held at their inactive level
set widths [dict create]
set directions [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bit 0
  regexp {^(.*)\[(\d+)\]$} $name -> name bit
  if {![dict exists $widths $name] || $bit + 1 > [dict get $widths $name]} {
    dict set widths $name [expr {$bit + 1}]
  }
  dict set directions $name [$bterm getIoType]
}
set connections {}
foreach name [lsort [dict keys $widths]] {
  if {$name in {scan_en scan_in scan_out}} {
    set value $name
  } elseif {[string match *clk $name]} {
    set value shift_clock
  } elseif {[dict get $directions $name] ne "INPUT"} {
    set value ""
  } elseif {[string match *_n $name]} {
    set value "'1"
  } else {
    set value "'0"
  }
  lappend connections "    .$name ($value)"
}
set instance [open $out/scan_dut.svh w]
puts $instance "  $top dut ("
puts $instance [join $connections ",\n"]
puts $instance "  );"
close $instance
