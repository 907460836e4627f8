# Port buffers
# Every input port drives one buffer and every output port is driven by
# one, or by a tie cell. Scan stitching after placement joins scan_in[0]
# straight to its chain's first flop, so the port loses its buffer.
# Sourced by global_route.tcl. The buffers are made in the database
# (insert_buffer stops in the detailed placer's legal-position search in
# this session) and placed beside their loads; detailed_placement legalizes
# them afterwards.

proc txs_port_buffers {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {core_clk cfg_clk}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set io [$bterm getIoType]
    set bare {}
    set driver ""
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getMaster]
      if {$io eq "INPUT" && [$iterm isInputSignal] && ![string match BUF* [$cell getName]]} {
        lappend bare $iterm
      }
      if {$io eq "OUTPUT" && [$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$io eq "OUTPUT" && $driver ne ""} {
      set cell [[[$driver getInst] getMaster] getName]
      if {[string match BUF* $cell] || [string match TIE* $cell]} continue
      # The driver and every other load move to a new net, and the buffer
      # drives the port's net.
      foreach iterm [$net getITerms] { lappend bare $iterm }
    }
    if {[llength $bare] == 0} continue
    incr count
    set buffer [odb::dbInst_create $block $master "port_buffer_$count"]
    set inner [odb::dbNet_create $block "port_buffer_net_$count"]
    foreach iterm $bare {
      $iterm disconnect
      $iterm connect $inner
    }
    foreach pin [$buffer getITerms] {
      if {[$pin isInputSignal]} { $pin connect [expr {$io eq "INPUT" ? $net : $inner}] }
      if {[$pin isOutputSignal]} { $pin connect [expr {$io eq "INPUT" ? $inner : $net}] }
    }
    lassign [[lindex $bare 0] getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "port buffer on $name ([string tolower $io], [llength $bare] pins moved)"
  }
  return $count
}
