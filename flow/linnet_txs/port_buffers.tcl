# Port buffers
# Every input port drives one buffer and every output port is driven by
# one, or by a tie cell. Scan stitching after placement joins scan_in[0]
# straight to its chain's first flop, so the port loses its buffer.
# Sourced by global_route.tcl.

proc txs_port_buffers {} {
  set port_buffer BUFx2_ASAP7_75t_R
  set count 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {core_clk cfg_clk}} continue
    # A port's net takes the port's name.
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      puts "port $name has no net of its name, not checked"
      continue
    }
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set bare {}
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match BUF* $master]} { lappend bare $pin }
      }
      if {[llength $bare] > 0} {
        insert_buffer -buffer_cell $port_buffer -net $net -load_pins $bare \
          -buffer_name port_buffer_[incr count]
        puts "port buffer on input $name ([llength $bare] loads)"
      }
    } elseif {$direction eq "output"} {
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "output"} continue
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match BUF* $master] && ![string match TIE* $master]} {
          insert_buffer -buffer_cell $port_buffer -net $net \
            -buffer_name port_buffer_[incr count]
          puts "port buffer on output $name"
        }
      }
    }
  }
  return $count
}
