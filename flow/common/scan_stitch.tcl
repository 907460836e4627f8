# Scan chains stitched by location after global placement

# The scan flops are ordered along the strip in 10.8 um columns, up one
# column and down the next, cfg_clk flops first, and the order is cut into
# as many chains as there are scan_in pins. At the top each chain then runs
# through one segment of a lane before it leaves on its scan_out pin. A
# DLLx1 on the launching clock sits wherever a chain passes from cfg_clk to
# core_clk, and a synchronizer's first flop is always followed by its own
# second flop, so no chain taps a flop that may be metastable.

namespace eval scan_stitch {
  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable column_width [ord::microns_to_dbu 10.8]
}

# Clock net at the root of a flop's clock pin, through clock gates
proc scan_stitch::clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return $net
}

proc scan_stitch::column_order {flops} {
  variable column_width
  if {[info exists ::env(TXS_SCAN_TILE)] && $::env(TXS_SCAN_TILE) > 0} {
    return [tile_order $flops]
  }
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set column [expr {$x / $column_width}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along [$flop getName] $flop]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
  return [lmap entry $sorted {lindex $entry 3}]
}

# Clock gate that drives a flop's clock pin, or "" for a free register.
# Before the tree each gated flop hangs on its gate's output net.
proc scan_stitch::gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return "" }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [[$driver getInst] getName]
}

# Column order with the flops of one clock gate kept together within each
# tile (TXS_SCAN_TILE um of a column's height). Consecutive flops under
# different gates see the skew between the gates' branches and lose most
# of the common clock path. On run 40's tree database without its hold
# buffers (scripts/scan_pairs.tcl), 2,174 of the 3,730 scan inputs fed
# from a flop under another gate were within the repair's 10 ps margin,
# against 60 of 484 fed from another leaf of the same gate and 46 of 953
# from the same leaf. Each tile walks the gate that ended the tile before
# first, then the others by name, each gate's flops along the column's
# direction. scripts/scan_order_model.py models the order.
proc scan_stitch::tile_order {flops} {
  variable column_width
  set tile_height [ord::microns_to_dbu $::env(TXS_SCAN_TILE)]
  set tiles [dict create]
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set column [expr {$x / $column_width}]
    set tile [expr {$y / $tile_height}]
    set key [list $column [expr {$column % 2 ? -$tile : $tile}]]
    set along [expr {$column % 2 ? -$y : $y}]
    dict lappend tiles $key [list $along [$flop getName] $flop]
  }
  set keys [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $tiles]]]
  set ordered {}
  set last ""
  foreach key $keys {
    set groups [dict create]
    foreach entry [lsort -integer -index 0 [lsort -index 1 [dict get $tiles $key]]] {
      dict lappend groups [gate_of [lindex $entry 2]] [lindex $entry 2]
    }
    set names [lsort [dict keys $groups]]
    set at [lsearch -exact $names $last]
    if {$at >= 0} {
      set names [linsert [lreplace $names $at $at] 0 $last]
    }
    foreach name $names {
      set ordered [concat $ordered [dict get $groups $name]]
    }
    set last [gate_of [lindex $ordered end]]
  }
  return $ordered
}

# Move each synchronizer's first flop to just ahead of its second flop
proc scan_stitch::keep_synchronizers {flops} {
  set names [lmap flop $flops {$flop getName}]
  foreach flop $flops {
    set name [$flop getName]
    if {![regexp {^(.*\.)meta_q} $name -> prefix]} continue
    set second [lsearch -glob $names "${prefix}data_out*"]
    if {$second < 0} continue
    set first [lsearch -exact $names $name]
    set flops [lreplace $flops $first $first]
    set names [lreplace $names $first $first]
    set second [lsearch -glob $names "${prefix}data_out*"]
    set flops [linsert $flops $second $flop]
    set names [linsert $names $second $name]
  }
  return $flops
}

proc scan_stitch::connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Net on an output pin, made if the pin drives nothing yet
proc scan_stitch::output_net {inst pin name} {
  variable block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc scan_stitch::add_cell {master_name name near} {
  variable block
  variable db
  set flavor [lindex [split [[$near getMaster] getName] _] end]
  set inst [odb::dbInst_create $block [$db findMaster ${master_name}_ASAP7_75t_$flavor] $name]
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  return $inst
}

# Tie cells left without a load once a pin is taken over
proc scan_stitch::drop_ties {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

proc scan_stitch::run {} {
  variable block

  set chain_count 0
  while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }

  # Flops by clock, cfg_clk first
  set by_clock [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend by_clock [[clock_root $inst] getName] $inst
  }
  set ordered {}
  foreach clock [lsort [dict keys $by_clock]] {
    set ordered [concat $ordered [keep_synchronizers [column_order [dict get $by_clock $clock]]]]
  }

  # Lane segments, two to a lane, one at the end of each chain
  set segments {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock] || [$inst findITerm "scan_in\[0\]"] eq "NULL"} continue
    lappend segments [list $inst 0] [list $inst 1]
  }

  set total [llength $ordered]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set clock ""
    set previous ""

    foreach flop [lrange $ordered $first $last] {
      set flop_clock [clock_root $flop]
      if {$clock ne "" && $flop_clock ne $clock} {
        set latch [add_cell DLLx1 "scan_lockup_$chain" $previous]
        connect [$latch findITerm D] $net
        connect [$latch findITerm CLK] [[$previous findITerm CLK] getNet]
        set net [output_net $latch Q "scan_lockup_${chain}_q"]
      }
      connect [$flop findITerm SI] $net
      set net [output_net $flop QN "[$flop getName]_qn"]
      set clock $flop_clock
      set previous $flop
    }

    if {$chain < [llength $segments]} {
      lassign [lindex $segments $chain] lane bit
      set lane_in [$lane findITerm "scan_in\[$bit\]"]
      set tied [$lane_in getNet]
      connect $lane_in $net
      if {$tied ne "NULL"} { drop_ties $tied }
      set net [output_net $lane "scan_out\[$bit\]" "[$lane getName]_scan_out_$bit"]
    }

    # The chain reaches its port through an AND with scan_en and then the
    # port's buffer. The chains end on flops without a reset, so the gate
    # holds scan_out at 0 in functional mode. A gate from an earlier stitch
    # is kept with whatever the flow put between it and the port.
    set gate [$block findInst "scan_out_gate_$chain"]
    if {$gate eq "NULL"} {
      # The port keeps its own net. Its tie cell goes, and a buffer that
      # the flow put on the port is reused.
      set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
      set driver [$out_net getFirstOutput]
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer [$driver getInst]
        set tied [[$buffer findITerm A] getNet]
        if {$tied ne "NULL"} {
          [$buffer findITerm A] disconnect
          drop_ties $tied
        }
      } else {
        drop_ties $out_net
        set buffer [add_cell BUFx2 "scan_out_buffer_$chain" $previous]
        connect [$buffer findITerm Y] $out_net
      }
      # The enable is taken from the last flop's SE pin, which is scan_en
      # past its port buffer, so the port keeps its single load.
      set gate [add_cell AND2x2 "scan_out_gate_$chain" $previous]
      connect [$gate findITerm B] [[$previous findITerm SE] getNet]
      connect [$buffer findITerm A] [output_net $gate Y "scan_out_gate_${chain}_y"]
    }

    # The timing repair may have swapped the gate's inputs, so the chain
    # takes whichever input is free.
    set free ""
    foreach pin {A B} {
      if {[[$gate findITerm $pin] getNet] eq "NULL"} { set free $pin }
    }
    if {$free eq ""} {
      utl::error FLW 907 "scan_out_gate_$chain has no free input for chain $chain."
    }
    connect [$gate findITerm $free] $net

    utl::info FLW 903 "Chain $chain: [expr {$last - $first + 1}] flops[expr {$chain < [llength $segments] ? " and a lane segment" : ""}]."
  }
}

# flow/common/scan_restitch.tcl reads these procedures to stitch again
# after the clock tree, and sets ::scan_stitch_procedures_only first.
if {![info exists ::scan_stitch_procedures_only]} {
  scan_stitch::run
}
