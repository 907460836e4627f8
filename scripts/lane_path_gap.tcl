# Lane-to-top register paths timed flat and on the lanes' view (OpenSTA), and the worst one's cells and wires (OpenROAD)

set mode $::env(GAP_MODE)
set out $::env(GAP_OUT)
set count $::env(GAP_COUNT)
file mkdir $out

# get_pins reads brackets as a pattern, so they are escaped
proc exact {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc write_rows {file rows} {
  set channel [open $file w]
  foreach row $rows { puts $channel [join $row \t] }
  close $channel
}

proc read_rows {file} {
  if {![file exists $file] || [file size $file] == 0} { error "missing or empty $file" }
  set channel [open $file]
  set rows {}
  foreach line [split [string trimright [read $channel] \n] \n] { lappend rows [split $line \t] }
  close $channel
  return $rows
}

# Stages of one path from report_checks. A driver's line has fanout, load,
# slew, delay and time, a load pin's line slew, delay and time. Every line
# between the first rule and the data arrival must parse.
proc path_stages {selection report} {
  sta::redirect_string_begin
  report_checks -path_delay max {*}$selection -format full -fields {input_pins slew cap fanout} -digits 2
  set text [sta::redirect_string_end]
  set channel [open $report w]
  puts $channel $text
  close $channel

  set rows {}
  set inside 0
  foreach line [split $text \n] {
    if {!$inside} {
      if {[string match {---*} [string trim $line]]} { set inside 1 }
      continue
    }
    if {[string match {*data arrival time*} $line]} break
    if {[string trim $line] eq ""} continue
    if {[regexp {^(.*)\s([\^v])\s(\S+)\s\((\S+)\)$} $line -> numbers edge pin cell]} {
      set numbers [regexp -inline -all {\S+} $numbers]
      switch [llength $numbers] {
        5 {
          lassign $numbers fanout load slew delay time
          set net [get_full_name [get_nets -of_objects [find_pin $pin]]]
          lappend rows [list driver $pin $cell $edge $fanout $load $slew $delay $time $net]
        }
        3 {
          lassign $numbers slew delay time
          lappend rows [list load $pin $cell $edge {} {} $slew $delay $time {}]
        }
        default { error "unparsed line in $report: $line" }
      }
    } elseif {[regexp {^\s+[-0-9.]+\s+[-0-9.]+\s+clock (source latency|network delay|core_clk)} $line]} {
      continue
    } else {
      error "unparsed line in $report: $line"
    }
  }
  if {![llength $rows]} { error "no path in $report" }
  return $rows
}

# Layout
# The lane's database gives its own cells and nets in its own frame, the
# top's database its cells and nets, each lane's placement, and the cost
# tables. Lengths are the router's wire on the net, vias left out.
proc microns {dbu} {
  return [expr {$dbu / 1000.0}]
}

proc wire_length {net} {
  sta::redirect_string_begin
  report_wire_length -net [$net getName] -detailed_route
  set text [sta::redirect_string_end]
  if {![regexp {wire length: ([0-9.]+)um} $text -> length]} { error "no routed length for [$net getName]: $text" }
  return $length
}

# A database may keep brackets escaped in a name or not
proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [exact $name]] }
  return $net
}

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [exact $name]] }
  return $inst
}

proc centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A point of a lane's frame on the top, for the orientations that the floorplan uses
proc lane_to_top {lane point} {
  lassign $point x y
  set transform [$lane getTransform]
  lassign [$transform getOffset] offset_x offset_y
  set offset_x [microns $offset_x]
  set offset_y [microns $offset_y]
  switch [$transform getOrient] {
    R0   { return [list [expr {$offset_x + $x}] [expr {$offset_y + $y}]] }
    MY   { return [list [expr {$offset_x - $x}] [expr {$offset_y + $y}]] }
    MX   { return [list [expr {$offset_x + $x}] [expr {$offset_y - $y}]] }
    R180 { return [list [expr {$offset_x - $x}] [expr {$offset_y - $y}]] }
    default { error "lane [$lane getName] has orientation [$transform getOrient]" }
  }
}

proc group_centre {block pattern} {
  set sum_x 0.0
  set sum_y 0.0
  set flops 0
  set box {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    if {[string match *ICG* [[$inst getMaster] getName]]} continue
    lassign [centre [$inst getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    if {![llength $box]} { set box [list $x $y $x $y] }
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    incr flops
  }
  if {!$flops} { error "no flops match $pattern" }
  return [list $flops [format %.1f [expr {$sum_x / $flops}]] [format %.1f [expr {$sum_y / $flops}]] {*}[lmap value $box { format %.1f $value }]]
}

proc layout_stages {} {
  global mode out
  read_db $::env(GAP_DB)
  set block [ord::get_db_block]
  set stages [read_rows $::env(GAP_STAGES)]

  if {$mode eq "lane_layout"} {
    # Cells and nets inside the lane, by their names in the lane
    set rows {}
    foreach stage $stages {
      lassign $stage kind pin cell edge fanout load slew delay time net
      if {$kind ne "driver" || ![regexp {^gen_lane\[\d+\]\.u_lane/(.+)/[^/]+$} $pin -> inst_name]} continue
      set inst [find_inst $block $inst_name]
      if {$inst eq "NULL"} { error "no instance $inst_name in the lane's database" }
      regexp {^gen_lane\[\d+\]\.u_lane/(.+)$} $net -> net_name
      set db_net [find_net $block $net_name]
      if {$db_net eq "NULL"} { error "no net $net_name in the lane's database" }
      lappend rows [list $pin {*}[centre [$inst getBBox]] [wire_length $db_net]]
    }
    if {![llength $rows]} { error "no stage of the path lies in a lane" }
    write_rows $out/lane_layout.tsv $rows
    return
  }

  # Lane placements and pin edges
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "txs_lane"} continue
    set name [string map {\\ {}} [$inst getName]]
    dict set lanes $name $inst
    set box [$inst getBBox]
    lappend summary [list lane $name [[$inst getTransform] getOrient] \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  if {[dict size $lanes] != 3} { error "found [dict size $lanes] lanes in the top's database" }
  set die [$block getDieArea]
  lappend summary [list die [microns [$die xMax]] [microns [$die yMax]]]

  # Cost tables
  foreach {table pattern} {base_eob u_decision.u_costs.gen_base_eob_size* eob u_decision.u_costs.gen_eob_size* \
                           skip u_decision.u_costs.gen_skip_size* dc_sign u_decision.u_costs.gen_dc_ctx* \
                           all u_decision.u_costs.*} {
    lappend summary [list table $table {*}[group_centre $block $pattern]]
  }

  # Stages: the lane's cells from the lane's database, placed by the lane's
  # transform; the net that leaves a lane has its lane part and its top part.
  set lane_cells [dict create]
  foreach row [read_rows $::env(GAP_LANE_LAYOUT)] {
    lassign $row pin x y length
    dict set lane_cells $pin [list $x $y $length]
  }
  set rows {}
  foreach stage $stages {
    lassign $stage kind pin cell edge fanout load slew delay time net
    set x {}
    set y {}
    set lane_length {}
    set top_length {}
    if {$kind eq "driver"} {
      if {[regexp {^(gen_lane\[\d+\]\.u_lane)/(.+)/[^/]+$} $pin -> lane_name]} {
        if {![dict exists $lane_cells $pin]} { error "no lane layout for $pin" }
        lassign [dict get $lane_cells $pin] lane_x lane_y lane_length
        lassign [lane_to_top [dict get $lanes $lane_name] [list $lane_x $lane_y]] x y
        # The lane's output net goes on as the top's net at the lane's pin
        regexp {^gen_lane\[\d+\]\.u_lane/(.+)$} $net -> port
        set lane_inst [dict get $lanes $lane_name]
        set iterm [$lane_inst findITerm $port]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          set top_length [wire_length [$iterm getNet]]
          lassign [centre [$iterm getBBox]] pin_x pin_y
          lappend summary [list lane_pin $lane_name/$port [format %.2f $pin_x] [format %.2f $pin_y] [[$iterm getNet] getName]]
        }
      } elseif {[regexp {^(gen_lane\[\d+\]\.u_lane)/[^/]+$} $pin -> lane_name]} {
        # The lane as a cell: its pin on the top
        set port [lindex [split $pin /] end]
        set iterm [[dict get $lanes $lane_name] findITerm $port]
        lassign [centre [$iterm getBBox]] x y
        set top_length [wire_length [$iterm getNet]]
      } else {
        set inst [find_inst $block [regsub {/[^/]+$} $pin {}]]
        if {$inst eq "NULL"} { error "no instance for $pin in the top's database" }
        lassign [centre [$inst getBBox]] x y
        set db_net [find_net $block $net]
        if {$db_net eq "NULL"} { error "no net $net in the top's database" }
        set top_length [wire_length $db_net]
      }
    } elseif {![regexp {^gen_lane} $pin]} {
      set inst [find_inst $block [regsub {/[^/]+$} $pin {}]]
      if {$inst eq "NULL"} { error "no instance for $pin in the top's database" }
      lassign [centre [$inst getBBox]] x y
    }
    if {$x ne ""} {
      set x [format %.2f $x]
      set y [format %.2f $y]
    }
    lappend rows [list {*}$stage $x $y $lane_length $top_length]
  }
  write_rows $out/layout.tsv $rows
  write_rows $out/summary.tsv $summary
}

proc load_libraries {} {
  suppress_msg 1212
  foreach lib $::env(GAP_LIBS) { read_liberty $lib }
}

# The SDC measures port budgets from the mean register arrival on the
# built tree, so the flag is set before it is read.
proc constrain {} {
  set ::clock_tree_built 1
  source $::env(GAP_SDC)
  set_propagated_clock [all_clocks]
}

proc lane_outputs {} {
  set lanes [get_cells -filter "ref_name == txs_lane" *]
  if {[llength $lanes] != 3} { error "found [llength $lanes] lane instances, not 3" }
  return [get_pins -of_objects $lanes -filter "direction == output"]
}

# Pins by name. get_pins finds no pin of a lane, hierarchical or a cell's,
# by a name with escaped brackets, so those are looked up among the lanes' pins.
proc find_pin {name} {
  set pin [get_pins -quiet [exact $name]]
  if {[llength $pin] == 1} { return $pin }
  if {![info exists ::lane_pins]} {
    foreach lane_pin [get_pins -of_objects [get_cells -filter "ref_name == txs_lane" *]] {
      dict set ::lane_pins [get_full_name $lane_pin] $lane_pin
    }
  }
  if {![dict exists $::lane_pins $name]} { error "no pin $name" }
  return [dict get $::lane_pins $name]
}

proc top_register_inputs {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -data_pins] {
    if {![string match {gen_lane*} [get_full_name $pin]]} { lappend pins $pin }
  }
  if {![llength $pins]} { error "no register of the top found" }
  return $pins
}

# Each search frees the path ends of the one before, so a path is kept
# as its startpoint, endpoint and slack.
proc path_items {path_ends} {
  set items {}
  foreach path_end $path_ends {
    lappend items [list [get_full_name [get_property $path_end startpoint]] [get_full_name [$path_end pin]] \
      [format %.2f [get_property $path_end slack]]]
  }
  return $items
}

proc worst_paths {} {
  global count
  set ends [find_timing_paths -path_delay max -through [lane_outputs] -to [top_register_inputs] \
    -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  return [path_items [lrange $ends 0 [expr {$count - 1}]]]
}

proc one_path {lane_pin endpoint} {
  set path_end [find_timing_paths -path_delay max -through [find_pin $lane_pin] \
    -to [find_pin $endpoint]]
  if {![llength $path_end]} { error "no $::mode path from $lane_pin to $endpoint" }
  return [lindex [path_items $path_end] 0]
}

# Where a path leaves its lane: the last driver inside the lane, the lane
# pin that its net reaches, and the next driver, on the top
proc lane_exit {stages} {
  set last -1
  for {set at 0} {$at < [llength $stages]} {incr at} {
    lassign [lindex $stages $at] kind pin
    if {$kind eq "driver" && [string match {gen_lane*} $pin]} { set last $at }
  }
  if {$last < 0} { error "the path leaves no lane" }
  lassign [lindex $stages $last] kind exit_pin cell edge fanout load slew delay exit_arrival net
  if {$cell eq "txs_lane"} {
    set lane_pin $exit_pin
  } else {
    regexp {^(gen_lane\[\d+\]\.u_lane)/} $exit_pin -> lane
    set lane_pin $lane/[string range $net [string length $lane/] end]
    if {[string first $lane/ $net] != 0 || [catch {find_pin $lane_pin}]} {
      error "no lane pin found for the net $net"
    }
  }
  set next_pin {}
  set next_arrival {}
  foreach stage [lrange $stages [expr {$last + 1}] end] {
    if {[lindex $stage 0] eq "driver"} {
      set next_pin [lindex $stage 1]
      set next_arrival [lindex $stage 8]
      break
    }
  }
  return [list $lane_pin $exit_arrival $next_pin $next_arrival]
}

# Paths with their slack, the arrival where they leave the lane and at the
# output of the first cell of the top
proc path_rows {found prefix} {
  global out
  set rows {}
  set rank 0
  foreach item $found {
    lassign $item startpoint endpoint slack
    set stages [path_stages [list -from [find_pin $startpoint] -to [find_pin $endpoint]] \
      $out/${prefix}_[incr rank].rpt]
    lassign [lane_exit $stages] lane_pin exit_arrival next_pin next_arrival
    lappend rows [list $rank $lane_pin $endpoint $slack $exit_arrival $next_pin $next_arrival $startpoint]
  }
  return $rows
}

switch $mode {
  lane_layout -
  top_layout {
    layout_stages
    puts "lane path gap: $mode done"
    exit 0
  }

  flat {
    load_libraries
    read_verilog $::env(TOP_NETLIST)
    read_verilog $::env(LANE_NETLIST)
    link_design -no_black_boxes linnet_txs
    set lanes [get_cells -filter "ref_name == txs_lane" *]
    foreach lane $lanes {
      if {[$lane is_leaf]} { error "[get_full_name $lane] is a leaf cell, not the lane netlist" }
    }

    # GAP_TOP_WIRE=0 leaves the top's SPEF out, so that its nets carry pin
    # loads alone; the lanes' own wire stays.
    proc read_parasitics {} {
      global lanes
      if {$::env(GAP_TOP_WIRE)} { read_spef $::env(TOP_SPEF) }
      foreach lane $lanes { read_spef -path [get_full_name $lane] $::env(LANE_SPEF) }
    }
    read_parasitics
    constrain

    # Lane memories have a typical view only, so they get the lane SDC's margin
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_64x64}]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_64x64}]

    # A set_load after the SPEF drops an output port's wire, so every SPEF is read again
    read_parasitics
  }

  view {
    load_libraries
    read_verilog $::env(TOP_NETLIST)
    link_design linnet_txs
    foreach lane [get_cells -filter "ref_name == txs_lane" *] {
      if {![$lane is_leaf]} { error "[get_full_name $lane] is not a leaf cell" }
    }
    read_spef $::env(TOP_SPEF)
    constrain
    read_spef $::env(TOP_SPEF)
  }

  default {
    error "unknown mode $mode"
  }
}

# The worst paths of this session, and, when a list is given, the same
# lane pins and registers timed here
set worst [worst_paths]
if {![llength $worst]} { error "no timed path from a lane output to a register of the top" }
write_rows $out/worst.tsv [path_rows $worst worst]
if {[info exists ::env(GAP_PATHS)] && $::env(GAP_PATHS) ne ""} {
  set pairs [lmap row [read_rows $::env(GAP_PATHS)] { lrange $row 1 2 }]
} else {
  set pairs [lmap row [read_rows $out/worst.tsv] { lrange $row 1 2 }]
}
set items {}
foreach pair $pairs { lappend items [one_path {*}$pair] }
write_rows $out/paths.tsv [path_rows $items path]

# Stages of the first path's data, from the clock pin of the register or
# lane that launches it
lassign [lindex [read_rows $out/paths.tsv] 0] rank lane_pin endpoint
set stages [path_stages [list -through [find_pin $lane_pin] -to [find_pin $endpoint]] \
  $out/first_path.rpt]
set launch [regsub {/[^/]+$} [lindex [read_rows $out/paths.tsv] 0 7] {}]
set at [lsearch -index 1 -glob $stages [exact $launch]/*]
if {$at < 0} { error "the launch of the first path, $launch, is not in $out/first_path.rpt" }
write_rows $out/stages.tsv [lrange $stages $at end]

puts "lane path gap: $mode, [llength $items] paths"
