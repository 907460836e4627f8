# Top: early leaves of the register tree are delayed
#
# Sourced by flow/common/cts_post.tcl after the tree is built. The tree
# builder leaves the clock gates' branches behind the free registers, and
# sign-off wants the registers on port paths within 50 ps (5% of the
# period) of their mean. The gated branches cannot be made earlier here,
# so each leaf net whose registers arrive more than WINDOW ps before a
# reference gets clock buffers in series at its root, one round at a time,
# until it is within the window. Delaying the free registers also shrinks
# the skew that the hold repair would otherwise pay for.
#
# TXS_BALANCE_GATED at 0 keeps release 1.3's balance: the reference is the
# 95th percentile of all register arrivals, the window 45 ps, only leaves
# that feed registers alone are delayed, and it runs before the memories
# and lanes are hung on the tree and their long clock wires get repeaters.
# Those repeaters made the whole tree faster, the free registers most, so
# that run 45's routed top read its free registers' median arrival 25 ps
# before the gated registers' (330.3 against 355.3 ps at SS). At 1 it runs
# after the repeaters, the reference is the median arrival of the gated
# registers, the window TXS_BALANCE_WINDOW ps, and a leaf that also feeds
# a clock gate or a macro has only its registers moved behind the buffer.
#
# Uses arrival_ps from cts_post.tcl.
namespace eval cts_balance {
  variable window 45.0
  variable rounds 4
  variable gated_reference 0
  if {[info exists ::env(TXS_BALANCE_GATED)] && $::env(TXS_BALANCE_GATED) == 1} {
    set gated_reference 1
    set window $::env(TXS_BALANCE_WINDOW)
  }
}

# A register is gated when a clock gate lies on its clock path.
proc cts_balance::is_gated {db_pin} {
  set net [$db_pin getNet]
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} { return 0 }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    if {$input eq ""} { return 0 }
    set net $input
  }
  return 0
}

proc cts_balance::register_arrivals {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set result {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {[[[$db_pin getInst] getMaster] isBlock]} continue
    set arrival [arrival_ps $pin]
    if {$arrival eq ""} continue
    lappend result [list $db_pin $arrival [is_gated $db_pin]]
  }
  return $result
}

proc cts_balance::median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc cts_balance::run {} {
  variable window
  variable rounds
  variable gated_reference
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set index 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set arrivals [register_arrivals]
    if {$gated_reference} {
      set gated [lmap entry $arrivals { expr {[lindex $entry 2] ? [lindex $entry 1] : [continue]} }]
      set free [lmap entry $arrivals { expr {[lindex $entry 2] ? [continue] : [lindex $entry 1]} }]
      set reference [median $gated]
      puts [format "leaf balance round %d: gated median %.1f ps over %d registers, free median %.1f ps over %d" \
        $round $reference [llength $gated] [median $free] [llength $free]]
    } else {
      set sorted [lsort -real [lmap entry $arrivals { lindex $entry 1 }]]
      set reference [lindex $sorted [expr {int(0.95 * ([llength $sorted] - 1))}]]
    }
    set floor [expr {$reference - $window}]

    # Leaf nets and their registers' latest arrival
    set leaves [dict create]
    foreach entry $arrivals {
      lassign $entry db_pin arrival
      set net [$db_pin getNet]
      set name [$net getName]
      if {![dict exists $leaves $name] || $arrival > [dict get $leaves $name]} {
        dict set leaves $name $arrival
      }
    }
    set delayed 0
    dict for {name latest} $leaves {
      if {$latest >= $floor} continue
      set net [$block findNet $name]
      # Only the registers move behind the buffer: a clock gate on the net
      # would carry the delay into a branch that is late already. Release
      # 1.3's balance leaves such a leaf alone.
      set sinks {}
      set driver ""
      set free 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm; continue }
        set sink_master [[$iterm getInst] getMaster]
        if {[string match ICG* [$sink_master getName]] || [$sink_master isBlock]} {
          set free 0
          continue
        }
        lappend sinks $iterm
      }
      if {(!$free && !$gated_reference) || $driver eq "" || [llength $sinks] == 0} continue

      set buffer [odb::dbInst_create $block $master "leaf_delay_$index"]
      set new_net [odb::dbNet_create $block "leaf_delay_net_$index"]
      $new_net setSigType CLOCK
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $new_net
      }
      foreach buffer_pin [$buffer getITerms] {
        if {[$buffer_pin isInputSignal]} { $buffer_pin connect $net }
        if {[$buffer_pin isOutputSignal]} { $buffer_pin connect $new_net }
      }
      lassign [$driver getAvgXY] found x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr index
      incr delayed
    }
    puts [format "leaf balance round %d: floor %.1f ps (reference %.1f), %d leaves delayed" \
      $round $floor $reference $delayed]
    if {$delayed == 0} break
  }
  set sorted [lsort -real [lmap entry [register_arrivals] { lindex $entry 1 }]]
  puts [format "leaf balance: %d buffers, register arrival %.1f to %.1f ps" \
    $index [lindex $sorted 0] [lindex $sorted end]]
}

# Small gated branches drive their registers from the gate
#
# The tree builder gives every clock gate's branch an H-tree of its own.
# For the cost tables' 147 gates of 13 registers each that is a root
# BUFx12f, two leaf BUFx12f and a dummy load under a gate that can drive
# its 13 registers itself: 588 cells in the open rows north of lane 0,
# where runs 30 and 36 met the detailed router's last markers. With
# TXS_GATE_DIRECT_SINKS at N > 0, a gate whose branch ends in N registers
# or fewer, through the builder's cells only, drives those registers on
# its own net, the builder's cells are removed, and the gate becomes
# TXS_GATE_DIRECT_MASTER. The synthesized ICGx1 alone would leave its
# registers 76 ps later than the tree did, at 372 ps of clock slew; on
# run 36's tree database (placement parasitics, SS) the skip tables'
# registers read a median arrival of 377 ps with the tree, 453 ps from an
# ICGx1_R, 366 ps from an ICGx2_L (154 ps slew), 350 ps from an ICGx3_L
# (105 ps) and 342 ps from an ICGx4_L (81 ps); the free registers' median
# was 369 ps. The balance below and the hold repair in cts_post.tcl see
# the new arrivals.
proc cts_balance::collapse_small_gates {limit master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master_name ne "" && $master eq "NULL"} { error "TXS_GATE_DIRECT_MASTER $master_name is not in the libraries" }
  set collapsed 0
  set kept 0
  set removed 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gated ""
    foreach iterm [$gate getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set gated [$iterm getNet] }
    }
    if {$gated eq ""} continue
    # The branch below the gate: builder buffers, then register clock pins
    set buffers {}
    set leaves {}
    set plain 1
    set queue [list $gated]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set load_master [$load getMaster]
        if {[string match clkbuf_* [$load getName]] || [string match clkload* [$load getName]]} {
          lappend buffers $load
          foreach pin [$load getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend queue [$pin getNet] }
          }
        } elseif {[$load_master isSequential] && ![$load_master isBlock] \
                    && ![string match ICG* [$load_master getName]]} {
          lappend leaves $iterm
        } else {
          set plain 0
        }
      }
    }
    if {!$plain || [llength $buffers] == 0} continue
    if {[llength $leaves] > $limit} { incr kept; continue }
    set buffer_nets {}
    foreach buffer $buffers {
      foreach pin [$buffer getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend buffer_nets [$pin getNet] }
      }
    }
    foreach iterm $leaves {
      $iterm disconnect
      $iterm connect $gated
    }
    foreach buffer $buffers {
      odb::dbInst_destroy $buffer
      incr removed
    }
    if {$master ne "NULL"} { $gate swapMaster $master }
    foreach net $buffer_nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
    incr collapsed
  }
  puts [format "small gated branches: %d gates drive their registers directly as %s, %d of the builder's cells removed, %d gates over %d registers keep their trees" \
    $collapsed $master_name $removed $kept $limit]
}

if {[info exists ::env(TXS_GATE_DIRECT_SINKS)] && $::env(TXS_GATE_DIRECT_SINKS) > 0} {
  cts_balance::collapse_small_gates $::env(TXS_GATE_DIRECT_SINKS) \
    [expr {[info exists ::env(TXS_GATE_DIRECT_MASTER)] ? $::env(TXS_GATE_DIRECT_MASTER) : ""}]
}
cts_balance::run
