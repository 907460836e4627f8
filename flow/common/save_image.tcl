# Layout picture of a placed database

# The picture shows what the floorplan decides: macros, channels, blockages,
# pins and where the placer put the cells, one color for each.

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set shapes_file [file rootname $::env(IMAGE_FILE)].shapes
set out [open $shapes_file w]

proc box_line {kind box} {
  return "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $out [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind [expr {[string match fake* [$master getName]] ? "memory" : "partition"}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    continue
  } elseif {[string match SDFH* [$master getName]]} {
    set kind flop
  } else {
    set kind cell
  }
  puts $out [box_line $kind [$inst getBBox]]
}
foreach blockage [$block getBlockages] {
  puts $out [box_line [expr {[$blockage isSoft] ? "soft" : "hard"}] [$blockage getBBox]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [box_line pin $box]
    }
  }
}
close $out

exec $::env(PYTHON_EXE) $::env(TXS_FLOW)/common/layout_image.py $shapes_file \
  $::env(IMAGE_FILE) $::env(IMAGE_WIDTH)
