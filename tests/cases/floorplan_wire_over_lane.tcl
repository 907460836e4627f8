# Bad input for the floorplan check's routed rules: a copy of a routed top
# with one added signal net whose M6 wire runs across the middle of the
# first lane, east to west. The check must fail on it with 'no top wire
# over a lane'.
#
#   IN_DB=build/flow/linnet_txs/results/asap7/linnet_txs/base/6_final.odb \
#   OUT_DB=build/floorplan_bad/wire_over_lane.odb \
#   openroad -no_init -no_splash -exit tests/cases/floorplan_wire_over_lane.tcl
# then run scripts/check_floorplan.tcl with CHECK_DB=$OUT_DB.

read_db $::env(IN_DB)
set block [ord::get_db_block]
set lane "NULL"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "txs_lane"} { set lane $inst; break }
}
if {$lane eq "NULL"} { error "no lane in $::env(IN_DB)" }
set box [$lane getBBox]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set net [odb::dbNet_create $block probe_over_lane]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M6] ROUTED
$encoder addPoint [expr {[$box xMin] + 4000}] $y
$encoder addPoint [expr {[$box xMax] - 4000}] $y
$encoder end
puts "added probe_over_lane on M6 across [$lane getName] at y $y"
file mkdir [file dirname $::env(OUT_DB)]
write_db $::env(OUT_DB)
