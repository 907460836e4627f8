# Floorplan helpers shared by both levels

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# Port names matching a pattern, bus bits in index order
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Instances of one master
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Spread pins in the given order along one edge, from one offset to another
# (microns along the edge, west to east or south to north), each on the
# nearest free routing track of its layer. No pin comes within a span of
# 'avoid' ({from to} pairs, microns along the edge).
proc place_pins_along {names side layer from to {avoid {}}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set width [microns [$tech_layer getWidth]]
  set length 0.192

  if {$side in {north south}} {
    set tracks [$grid getGridX]
    set pin_size [list $width $length]
  } else {
    set tracks [$grid getGridY]
    set pin_size [list $length $width]
  }

  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set taken {}
  set index 0
  foreach name $names {
    set target [dbu [expr {$from + ($index + 0.5) * $step}]]
    set best ""
    foreach track $tracks {
      if {[dict exists $taken $track]} continue
      if {$best ne "" && abs($track - $target) >= abs($best - $target)} continue
      set pin_from [expr {$track - [dbu $width] / 2}]
      set pin_to [expr {$track + [dbu $width] / 2}]
      set clear 1
      foreach span $avoid {
        lassign $span span_from span_to
        if {$pin_to > [dbu $span_from] && $pin_from < [dbu $span_to]} { set clear 0; break }
      }
      if {$clear} { set best $track }
    }
    if {$best eq ""} {
      error "place_pins_along: no free track for $name on the $side edge"
    }
    dict set taken $best 1
    set along [microns $best]

    switch $side {
      north { set location [list $along [microns [$die yMax]]] }
      south { set location [list $along [microns [$die yMin]]] }
      east { set location [list [microns [$die xMax]] $along] }
      west { set location [list [microns [$die xMin]] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size $pin_size -force_to_die_boundary
    incr index
  }
}

# Keep-out for the global placer that repair buffers may still use
proc soft_blockage {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $blockage setSoft
  return $blockage
}
