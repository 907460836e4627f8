# Top: early leaves of the register tree are delayed
#
# Sourced by flow/common/cts_post.tcl after the tree is built and before the
# macro clock pins are hung on it. The tree builder leaves the clock gates'
# branches 40 to 70 ps behind the free registers, and sign-off wants the
# registers on port paths within 50 ps (5% of the period) of their mean.
# The gated branches cannot be made earlier here, so each leaf net that
# feeds only free registers and arrives more than WINDOW ps before the 95th
# percentile of all register arrivals gets clock buffers in series at its
# root, one round at a time, until it is within the window. Delaying the
# free registers also shrinks the skew that the hold repair would
# otherwise pay for.
#
# Uses arrival_ps from cts_post.tcl.

namespace eval cts_balance {
  variable window 45.0
  variable rounds 4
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
    lappend result [list $db_pin $arrival]
  }
  return $result
}

proc cts_balance::run {} {
  variable window
  variable rounds
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set index 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set arrivals [register_arrivals]
    set sorted [lsort -real [lmap entry $arrivals { lindex $entry 1 }]]
    set p95 [lindex $sorted [expr {int(0.95 * ([llength $sorted] - 1))}]]
    set floor [expr {$p95 - $window}]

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
      # Only leaves that feed registers alone: a clock gate on the net
      # would carry the delay into a branch that is late already.
      set sinks {}
      set driver ""
      set free 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm; continue }
        set sink_master [[$iterm getInst] getMaster]
        if {[string match ICG* [$sink_master getName]] || [$sink_master isBlock]} { set free 0 }
        lappend sinks $iterm
      }
      if {!$free || $driver eq "" || [llength $sinks] == 0} continue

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
    puts [format "leaf balance round %d: floor %.1f ps (95th percentile %.1f), %d leaves delayed" \
      $round $floor $p95 $delayed]
    if {$delayed == 0} break
  }
  set sorted [lsort -real [lmap entry [register_arrivals] { lindex $entry 1 }]]
  puts [format "leaf balance: %d buffers, register arrival %.1f to %.1f ps" \
    $index [lindex $sorted 0] [lindex $sorted end]]
}

cts_balance::run
