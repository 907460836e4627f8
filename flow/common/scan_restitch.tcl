# Scan chains stitched again once the clock tree is built

# Step run when TXS_SCAN_RESTITCH is 1, off by default (flow/common/cts_post.tcl
# sources it ahead of timing repair). The chains of scan_stitch.tcl follow
# location only, so that consecutive flops often hang on different leaves
# of the tree, and the hold repair then buffers most scan inputs (run 23:
# 4,378 of the top's 7,295 hold buffers feed core_clk scan inputs). Here the
# chains are taken apart and stitched again with the same rules, but each
# clock's flops are ordered leaf by leaf, in nearest-neighbour tours of the
# leaves and of each leaf's flops. Consecutive flops then share a leaf net
# except where the chain passes from one leaf to the next.

set ::scan_stitch_procedures_only 1
source [file join [file dirname [info script]] scan_stitch.tcl]
unset ::scan_stitch_procedures_only

# Clock net at the root of a flop's clock pin, through the tree's buffers
# and inverters and through clock gates, up to a net with a port
proc scan_stitch::clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CLKBUF|INV)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  return $net
}

# Nearest-neighbour tour of items {x y payload} from a point: the nearest
# item first, then each time the item nearest the last one
proc scan_stitch::tour {items x y} {
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order $item
    lassign $item x y
  }
  return $order
}

# Leaf by leaf: the leaves in a nearest-neighbour tour of their flops'
# centroids from the south-west corner, each leaf's flops in a tour from
# the flop nearest the last flop of the leaf before
proc scan_stitch::column_order {flops} {
  set leaves [dict create]
  foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set leaf_items {}
  dict for {leaf members} $leaves {
    set sx 0.0
    set sy 0.0
    foreach flop $members {
      lassign [$flop getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set count [llength $members]
    lappend leaf_items [list [expr {$sx / $count}] [expr {$sy / $count}] $members]
  }
  set ordered {}
  set x 0
  set y 0
  foreach leaf [tour $leaf_items 0 0] {
    set flop_items {}
    foreach flop [lindex $leaf 2] {
      lassign [$flop getLocation] fx fy
      lappend flop_items [list $fx $fy $flop]
    }
    foreach item [tour $flop_items $x $y] {
      lassign $item x y flop
      lappend ordered $flop
    }
  }
  return $ordered
}

# Whether a net carries scan_en, straight from its port or through buffers
proc scan_stitch::from_scan_enable {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} { return 1 }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

# Take the chains apart: scan inputs, lockup latches, the lanes' scan inputs
# and the scan_out gates' chain inputs, then buffers left without a load.
proc scan_stitch::unstitch {} {
  variable block
  set scan_nets {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { lappend scan_nets [$si getNet]; $si disconnect }
    }
  }
  set latches 0
  foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    }
    odb::dbInst_destroy $inst
    incr latches
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[string match {scan_in\[*} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
  }
  # Each chain's scan_out gate stays, with its enable input and the path to
  # its port, and only its chain input is freed. The repair swaps the
  # inputs of an AND, so the chain input is the one that scan_en does not
  # reach through buffers.
  set chain 0
  while {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {
    set gate [$block findInst "scan_out_gate_$chain"]
    if {$gate eq "NULL"} {
      utl::error FLW 905 "No scan_out_gate_$chain to stitch chain $chain to."
    }
    set chain_inputs {}
    foreach pin {A B} {
      set input [$gate findITerm $pin]
      if {[$input getNet] ne "NULL" && ![from_scan_enable [$input getNet]]} { lappend chain_inputs $input }
    }
    if {[llength $chain_inputs] != 1} {
      utl::error FLW 906 "scan_out_gate_$chain has [llength $chain_inputs] inputs off scan_en, one expected."
    }
    [lindex $chain_inputs 0] disconnect
    incr chain
  }
  # Buffers that fed only the chains
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL"} continue
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      incr removed
      set again 1
    }
  }
  # Nets with no pin left
  foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
      odb::dbNet_destroy $net
    }
  }
  utl::info FLW 904 "Scan chains taken apart: [llength $scan_nets] scan inputs, $latches lockup latches, $removed buffers without a load."
}

scan_stitch::unstitch
scan_stitch::run
