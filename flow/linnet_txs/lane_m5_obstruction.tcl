# Before the grid: M5 is closed to the top's wires over each lane
#
# Sourced by pdn.tcl ahead of the grid, so that the top's M5 supply stripes
# also stop at each lane. Made after the grid (run 12), it left 18 stripe
# segments over the lanes beside the lanes' own M5 wires (M5.S.1).
#
# The top reads the lane's abstract without its M5 obstructions
# (txs_lane_top.lef, written with the views), because the global router
# takes M6 capacity off above a block's M5 obstructions. This routing
# obstruction over each whole lane takes their place, so that the global
# and detailed routers leave the lane's M5 wiring alone. The lanes' pins
# are on M4 at their edge and stay reachable on M4.

set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "txs_lane"} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr count
}
if {$count != 3} {
  error "M5 obstructions: expected 3 lanes, found $count"
}
puts "M5 routing obstruction over $count lanes"
