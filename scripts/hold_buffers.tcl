# Hold buffers of a database, counted and sorted by what they feed
#
#   openroad -no_init -no_splash -exit scripts/hold_buffers.tcl  (HOLD_DB=path.odb)
#
# The repair names its hold buffers hold<N>. Its own summary line
# ("Inserted N hold buffers") and the buffer column of its table wrap, so
# that run 21's tree step reported 65 where its database holds 6,267. This
# script counts the instances, and follows each buffer's output forward,
# through further buffers and logic, to the first register or macro pin
# that it reaches, and sorts the buffers by that pin's clock (the name of
# the clock net's driver) and pin name. It prints one line:
#   HOLD_BUFFERS total N; DOMAIN_PIN count ...
# and fails when the database cannot be read or holds no instance.

if {![info exists ::env(HOLD_DB)] || ![file exists $::env(HOLD_DB)]} {
  error "hold_buffers: set HOLD_DB to a database"
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
if {[llength [$block getInsts]] == 0} { error "hold_buffers: no instance in $::env(HOLD_DB)" }

# The driver name of a register's clock net, or "" for a cell without CLK.
# A leaf delayed by the tree step's balance hangs behind a leaf_delay buffer,
# whose own input net names the tree.
proc hold_clock_of {inst} {
  set clk [$inst findITerm CLK]
  if {$clk eq "NULL" || $clk eq ""} { return "" }
  set net [$clk getNet]
  if {$net eq "NULL"} { return unclocked }
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} { return port }
    set driver_inst [$driver getInst]
    if {![string match leaf_delay_* [$driver_inst getName]]} { return [$driver_inst getName] }
    set net [[$driver_inst findITerm A] getNet]
  }
  return [$driver_inst getName]
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  incr total
  set current $inst
  set kind end
  for {set depth 0} {$depth < 64} {incr depth} {
    set out [$current findITerm Y]
    if {$out eq "NULL" || $out eq ""} break
    set net [$out getNet]
    if {$net eq "NULL"} break
    if {[llength [$net getBTerms]] > 0} { set kind port; break }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set sink [$iterm getInst]
      if {[[$sink getMaster] isBlock]} { set kind macro; break }
      set clock [hold_clock_of $sink]
      if {$clock ne ""} {
        set pin [[$iterm getMTerm] getName]
        if {[string match *cfg_clk* $clock]} {
          set kind cfg_clk_$pin
        } elseif {[string match *core_clk* $clock] || [string match *clock* $clock]} {
          set kind core_clk_$pin
        } else {
          set kind other_$pin
        }
        break
      }
      set next $sink
    }
    if {$kind ne "end"} break
    if {$next eq ""} break
    set current $next
  }
  dict incr counts $kind
}
set text "HOLD_BUFFERS total $total;"
foreach kind [lsort [dict keys $counts]] {
  append text " $kind [dict get $counts $kind]"
}
puts $text
