# Clock tree setup

# The platform estimates clock wires at 51 ohm/um, close to M2. The tree is
# routed on M4 and M5, so we estimate it on M5 (19 ohm/um) to keep the
# builder from adding buffers for resistance that the routes will not have.
set_wire_rc -clock -layer M5

# Memory clock pins
# The builder puts every macro clock pin on a tree of its own, which arrives
# well ahead of the flops and costs hold buffers on every memory input and
# output. We take the pins off the clock net here and hang them on the
# nearest register leaf in cts_post.tcl.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} continue
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::memory_clock_pins [list [$inst getName] [$iterm getMTerm]]
    puts "disconnect [get_full_name $pin] from [$net getName]"
    $iterm disconnect
  }
}
