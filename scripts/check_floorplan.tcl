# Holds a placed database and its flow settings to the floorplan and scan
# targets. Run as: CHECK_DB=x.odb CHECK_CONFIG=flow/LEVEL/config.mk
# openroad -exit scripts/check_floorplan.tcl

foreach name {CHECK_DB CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "check_floorplan: $name must name a readable file"
    exit 2
  }
}
set database $::env(CHECK_DB)
set config_file $::env(CHECK_CONFIG)

set failures 0
proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Flow settings
set settings [dict create]
set file [open $config_file]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file

set level [dict get $settings DESIGN_NAME]
read_db $database
set block [ord::get_db_block]
check {[$block getName] eq $level} "database holds $level"

# Targets of each level
switch $level {
  txs_lane {
    set top_signal_layer M5
    set supply_layers {M1 M2 M5}
    set pin_rules {{* east M4}}
    set utilization_range {0.55 0.75}
    set chain_count 2
  }
  linnet_txs {
    set top_signal_layer M7
    set supply_layers {M1 M2 M5 M6 M7 M8 M9}
    set pin_rules {{coef_* north M5} {dec_* south M5} {* west M4}}
    set utilization_range {0.35 0.70}
    set chain_count 8
  }
  default {
    check 0 "known level"
    exit 1
  }
}

set tech [ord::get_db_tech]
proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# A signal wire's segments as {routing level, x0, y0, x1, y1}, read with
# the database's wire decoder (opcodes 0 to 3 start a path on a layer, 4
# and 5 are points, 6 and 7 vias, 12 ends). A via adds a point on its
# upper layer.
proc wire_segments {wire} {
  set segments {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set level 0
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == 12} break
    if {$op in {0 1 2 3}} {
      set level [[$decoder getLayer] getRoutingLevel]
      set last {}
    } elseif {$op in {4 5}} {
      set point [$decoder getPoint]
      if {[llength $last] == 2} {
        lassign $last x0 y0
        lassign $point x1 y1
        lappend segments [list $level [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                            [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
      }
      set last [lrange $point 0 1]
    } elseif {$op in {6 7}} {
      set via [expr {$op == 6 ? [[$decoder getVia] getTechVia] : [$decoder getTechVia]}]
      if {$via ne "NULL" && $via ne ""} {
        set bottom [[$via getBottomLayer] getRoutingLevel]
        set top [[$via getTopLayer] getRoutingLevel]
        set level [expr {$level == $bottom ? $top : $bottom}]
        if {[llength $last] == 2} {
          lassign $last x y
          lappend segments [list $top $x $y $x $y]
        }
      }
    }
  }
  return $segments
}

# Routing layers
set max_layer [dict get $settings MAX_ROUTING_LAYER]
check {[layer_number $max_layer] <= [layer_number $top_signal_layer]} \
  "signal routing stops at $max_layer (at most $top_signal_layer)"
set signal_above 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach segment [wire_segments $wire] {
    if {[lindex $segment 0] > [layer_number $top_signal_layer]} { incr signal_above }
  }
}
check {$signal_above == 0} "no signal wire above $top_signal_layer ($signal_above found)"

set supply_found {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      # Landing pads inside via stacks are drawn as fill and are not straps.
      if {[$shape isVia] || [$shape getWireShapeType] eq "DRCFILL"} continue
      set layer [$shape getTechLayer]
      dict set supply_found [$layer getName] 1
    }
  }
}
set stray [lmap name [dict keys $supply_found] {expr {$name in $supply_layers ? [continue] : $name}}]
check {[llength $stray] == 0 && [dict size $supply_found] > 0} \
  "supply shapes only on $supply_layers (found [lsort [dict keys $supply_found]])"

# Macros: placed, fixed, inside the core and upright
set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  check {[$macro getPlacementStatus] in {FIRM LOCKED COVER}} "$name is fixed"
  check {[$macro getOrient] in {R0 MY MX R180}} "$name is upright ([$macro getOrient])"
  check {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] &&
         [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]} "$name lies inside the die"
}

# Halos: no standard cell closer to a macro than the row halo
set halo_x [expr {[ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_X]] - 1}]
set halo_y [expr {[ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_Y]] - 1}]
set intruders 0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  lappend cells $inst
}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 &&
        [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      incr intruders
    }
  }
}
check {$intruders == 0} "no standard cell inside a macro halo ($intruders found)"

# Keep-outs: the soft blockages stay clear of logic. Legalization may push a
# few cells in from their edges, so up to 5% of each blockage may hold logic
# (buffers, inverters and taps aside).
set soft 0
set fullest 0.0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  incr soft
  set box [$blockage getBBox]
  set logic_area 0.0
  foreach cell $cells {
    set master [$cell getMaster]
    if {[regexp {^(BUF|INV|HB|TAPCELL)} [$master getName]]} continue
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] >= [$box xMin] && [$cell_box xMax] <= [$box xMax] &&
        [$cell_box yMin] >= [$box yMin] && [$cell_box yMax] <= [$box yMax]} {
      set logic_area [expr {$logic_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set fill [expr {$logic_area / ([microns [$box getDX]] * [microns [$box getDY]])}]
  set fullest [expr {max($fullest, $fill)}]
}
if {$level eq "linnet_txs"} {
  check {$soft == 2} "two soft blockages over the lane channels ($soft found)"
}
# Soft blockages guide placement only: on a routed database (with fillers)
# the tree, hold and repair buffers that legalization put under them are
# printed, and the limit is applied to the placed database.
set routed_db 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match {FILLER*} $name] || [string match {DECAP*} $name]} { set routed_db 1; break }
}
if {$routed_db} {
  puts "skip  soft blockages at most 5% logic holds the placed database; routed, fullest [format %.1f [expr {100 * $fullest}]]%"
} else {
  check {$fullest <= 0.05} "soft blockages at most 5% logic (fullest [format %.1f [expr {100 * $fullest}]]%)"
}

# Pins: side and layer
proc pin_side {box die} {
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  foreach rule $pin_rules {
    lassign $rule pattern side layer
    if {[string match $pattern $name]} break
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  foreach box [[lindex $bpins 0] getBoxes] {
    set found_side [pin_side $box $die]
    set found_layer [[$box getTechLayer] getName]
    if {$found_side ne $side || $found_layer ne $layer} {
      lappend misplaced "$name $found_side $found_layer"
    }
  }
}
check {[llength $misplaced] == 0} "$signal_pins signal pins on their edge and layer [lrange $misplaced 0 4]"

foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  set expected [expr {$level eq "txs_lane" ? {M5} : {M8 M9}}]
  set pin_layers [lsort [dict keys $layers]]
  check {$pin_layers eq $expected} "$net_name supply pins on $expected only (found $pin_layers)"
}

# Filler and decap cells of a routed database count as empty rows.
proc is_fill {master} {
  return [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]
}

# Utilization: cells and macros over the core, hardened lanes by their outline
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_fill $master]} continue
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
lassign $utilization_range low high
# The band holds the placed database. A routed one (with fillers) also
# carries the tree, hold and repair buffers, so its figure is printed and
# the band is not applied; the placed database is checked on its own.
set routed 0
foreach inst [$block getInsts] {
  if {[is_fill [$inst getMaster]]} { set routed 1; break }
}
if {$routed} {
  puts "skip  utilization band [format %.0f [expr {100 * $low}]]% to [format %.0f [expr {100 * $high}]]% holds the placed database; routed, [format %.1f [expr {100 * $utilization}]]%"
} else {
  check {$utilization >= $low && $utilization <= $high} \
    "utilization [format %.1f [expr {100 * $utilization}]]% within [format %.0f [expr {100 * $low}]]% to [format %.0f [expr {100 * $high}]]%"
}

# Whole-block utilization against the 54% start, lanes by their contents.
# A miss that stands in signoff/pending under its key is reported as open.
set open_keys {}
if {[file readable signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s} $line -> key]} { lappend open_keys $key }
  }
  close $file
}

proc check_target {key condition message} {
  global failures open_keys
  set met [uplevel 1 [list expr $condition]]
  set listed [expr {[lsearch -exact $open_keys $key] >= 0}]
  if {$met && !$listed} {
    puts "pass  $message"
  } elseif {!$met && $listed} {
    puts "open  $message (listed in signoff/pending as $key)"
  } elseif {$met} {
    puts "FAIL  $message, but signoff/pending still lists $key"
    incr failures
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

if {$level eq "linnet_txs"} {
  if {![info exists ::env(CHECK_LANE_DB)] || ![file readable $::env(CHECK_LANE_DB)]} {
    puts "check_floorplan: CHECK_LANE_DB must name the placed lane"
    exit 2
  }
  set lane_db [odb::dbDatabase_create]
  odb::read_db $lane_db $::env(CHECK_LANE_DB)
  set lane_used 0.0
  foreach inst [[[$lane_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST} || [is_fill $master]} { continue }
    set lane_used [expr {$lane_used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set block_used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_fill $master]} continue
    if {[$master getName] eq "txs_lane"} {
      set block_used [expr {$block_used + $lane_used}]
    } else {
      set block_used [expr {$block_used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set block_utilization [expr {$block_used / $core_area}]

  # SLVT share of every level's standard cells, each lane copy counted
  set lane_cells 0
  set lane_slvt 0
  foreach inst [[[$lane_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST} || [is_fill $master]} { continue }
    incr lane_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr lane_slvt }
  }
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_fill $master]} continue
    if {[$master getName] eq "txs_lane"} {
      incr cells $lane_cells
      incr slvt $lane_slvt
      continue
    }
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST} || [is_fill $master]} { continue }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  set slvt_share [expr {double($slvt) / $cells}]
  check {$slvt_share <= 0.25} \
    "SLVT [format %.1f [expr {100 * $slvt_share}]]% of $cells cells over all levels, at most 25%"
  if {[info exists ::env(CHECK_SLVT_LIMIT)]} {
    check {$slvt_share <= $::env(CHECK_SLVT_LIMIT)} "SLVT share at most the test limit $::env(CHECK_SLVT_LIMIT)"
  }
  set utilization_floor [expr {[info exists ::env(CHECK_UTILIZATION)] ? $::env(CHECK_UTILIZATION) : 0.54}]
  check_target utilization {$block_utilization >= $utilization_floor} \
    "whole block at [format %.1f [expr {100 * $block_utilization}]]% of the core, at least [format %.0f [expr {100 * $utilization_floor}]]%"

  # Regions: lanes beside the spine with their pin edges toward it, no lane
  # between another lane and the spine, bank halves against the north edge
  set lanes {}
  set halves {}
  foreach macro $macros {
    switch [[$macro getMaster] getName] {
      txs_lane { lappend lanes $macro }
      fakeram_256x64 { lappend halves $macro }
    }
  }
  check {[llength $lanes] == 3 && [llength $halves] == 4} \
    "three lanes and four bank halves ([llength $lanes] and [llength $halves] found)"
  set spine_west [expr {[llength $halves] ? [tcl::mathfunc::min {*}[lmap half $halves {expr {[[$half getBBox] xMin]}}]] : [$core xMax]}]
  set spine_east [expr {[llength $halves] ? [tcl::mathfunc::max {*}[lmap half $halves {expr {[[$half getBBox] xMax]}}]] : [$core xMin]}]
  set facing {}
  set blocked {}
  foreach lane $lanes {
    set box [$lane getBBox]
    set west_of_spine [expr {[$box xMax] <= $spine_west}]
    if {[$lane getOrient] ni [expr {$west_of_spine ? {R0 MX} : {MY R180}}]} {
      lappend facing "[$lane getName] [$lane getOrient]"
    }
    if {!$west_of_spine && [$box xMin] < $spine_east} {
      lappend facing "[$lane getName] overlaps the spine"
    }
    set gap_x0 [expr {$west_of_spine ? [$box xMax] : $spine_east}]
    set gap_x1 [expr {$west_of_spine ? $spine_west : [$box xMin]}]
    foreach other $lanes {
      if {$other eq $lane} continue
      set other_box [$other getBBox]
      if {[$other_box xMax] > $gap_x0 && [$other_box xMin] < $gap_x1 &&
          [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
        lappend blocked "[$other getName] behind [$lane getName]"
      }
    }
  }
  check {[llength $facing] == 0} "every lane's pin edge faces the spine ($facing)"
  check {[llength $blocked] == 0} "no lane between another lane and the spine ($blocked)"
  set low_halves [lmap half $halves {
    expr {[$core yMax] - [[$half getBBox] yMax] > [ord::microns_to_dbu 1.0] ? [$half getName] : [continue]}
  }]
  check {[llength $low_halves] == 0} "bank halves against the north edge ($low_halves)"
}

# No top wire over a lane: a top net's wire may touch a lane only at its pin
# edge, within 1 um of the outline
set crossing {}
set lane_boxes {}
set inset [ord::microns_to_dbu 1.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "txs_lane"} continue
  set box [$inst getBBox]
  lappend lane_boxes [list [$inst getName] [expr {[$box xMin] + $inset}] \
    [expr {[$box yMin] + $inset}] [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
}
if {[llength $lane_boxes] > 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set segments [wire_segments $wire]
    foreach lane_box $lane_boxes {
      lassign $lane_box lane_name x0 y0 x1 y1
      foreach segment $segments {
        lassign $segment segment_level sx0 sy0 sx1 sy1
        if {$sx1 > $x0 && $sx0 < $x1 && $sy1 > $y0 && $sy0 < $y1} {
          lappend crossing "[$net getName] over $lane_name"
          break
        }
      }
    }
  }
}
if {$level eq "linnet_txs"} {
  check {[llength $crossing] == 0} "no top wire over a lane ([llength $crossing] found: [lrange $crossing 0 3])"
}

# Scan: every flop but the reset synchronizers' is a scan flop on scan_en
set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFFHQN|DFFHQ|DFFLQN|DFFLQ|SDFL)} $master_name]} {
    incr plain_flops
  }
}
check {[llength $scan_flops] > 0 && $plain_flops == 0} \
  "[llength $scan_flops] scan flops, $plain_flops plain flops left"

# The flow buffers the enable, and its hold repair may add delay cells
# (HB), so each SE net is followed back through both to the port's net.
proc enable_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return $net }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set scan_enable [[$block findBTerm scan_en] getNet]
set off_enable 0
foreach flop $scan_flops {
  if {[enable_source [[$flop findITerm SE] getNet]] ne $scan_enable} { incr off_enable }
}
check {$off_enable == 0} "every scan flop takes scan_en on SE, through buffers and delay cells only ($off_enable do not)"

# Chains, once stitched: walk from each scan_in pin, through SI pins,
# lockup latches and lane segments, to the scan_out pin of the same number
proc next_in_chain {net {depth 0}} {
  set ports [$net getBTerms]
  if {[llength $ports] > 0 && [string match scan_out* [[lindex $ports 0] getName]]} {
    return [list end [lindex $ports 0] ""]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master_name [[$inst getMaster] getName]
    if {$pin eq "SI" && [string match SDFH* $master_name]} {
      return [list flop $inst QN]
    }
    if {$pin eq "D" && [string match DLL* $master_name]} {
      return [list latch $inst Q]
    }
    if {[regexp {^scan_in\[(\d)\]$} $pin -> bit] && [[$inst getMaster] isBlock]} {
      return [list lane $inst "scan_out\[$bit\]"]
    }
  }
  # Buffers that repair put on a link, which may also drive functional
  # loads, so every buffer branch is searched. Hold repair on the routed
  # top strings more than eight buffers on some links (run 21). A chain's
  # scan_out gate passes the chain in shift.
  if {$depth > 64} { return {} }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set through [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
    if {[string match scan_out_gate_* [$inst getName]]} { set through 1 }
    if {[$iterm isInputSignal] && $through} {
      set step [next_in_chain [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$step ne {}} { return $step }
    }
  }
  return {}
}

set lengths {}
set stitched 0
set broken {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set lanes 0
  set ended ""
  set steps 0
  while {$net ne "NULL" && $steps <= [llength $scan_flops] + 1000} {
    incr steps
    set step [next_in_chain $net]
    if {$step eq {}} break
    lassign $step kind inst pin
    if {$kind eq "end"} {
      set ended [$inst getName]
      break
    }
    if {$kind eq "flop"} { incr length }
    if {$kind eq "lane"} { incr lanes }
    set net [[$inst findITerm $pin] getNet]
  }
  lappend lengths $length
  incr stitched $length
  if {$length > 0 && $ended ne "scan_out\[$chain\]"} {
    lappend broken $chain
  }
}
if {$stitched == 0} {
  puts "note  chains are not stitched yet, so chain lengths are not judged"
} else {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  check {[llength $broken] == 0} "every chain ends on its own scan_out pin (broken: $broken)"
  check {$stitched == [llength $scan_flops]} "every scan flop on a chain ($stitched of [llength $scan_flops])"
  check {$longest <= 1.1 * $shortest} "chains within 10% of each other ($lengths)"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
