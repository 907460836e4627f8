# linnet_txs floorplan: a 4:1 strip with a center spine

# The banks cannot be turned, so an upright fakeram_256x128 (84 um) sets the
# core height at 90.72 um (336 rows), bank and halos plus the rows that join
# the spine to the south edge. The die adds 0.27 um above and below and
# 0.216 um at each end, so that the outer rails and their vias lie inside it
# and no strap ends on the edge as a pin. It is 91.26 um high, and 4:1 sets
# the width at 365.04 um. From west to east:
#
#   west column    0.00 -  10.80   clock entry, register port, bridge, registers
#   lane 0        10.80 -  45.36   R0, pins east
#   channel A     45.36 -  50.76
#   lane 1        50.76 -  85.32   R0, pins east
#   channel B     85.32 -  90.72
#   bank 0        90.72 - 107.44   MY, pins east
#   spine logic  107.44 - 193.84   ingress, read sequencer, crossbar, decision
#   bank 1       193.84 - 210.56   R0, pins west
#   channel C    210.56 - 215.96
#   lane 2       215.96 - 250.52   MY, pins west
#   channel D    250.52 - 255.92
#   lane 3       255.92 - 290.48   MY, pins west
#   east end     290.48 - 365.04   spare, kept free of cells
#
# The spine holds about 3,600 um2 of top cells once scan flops and repair
# are counted, three quarters of it the decision unit. At 64.8 um wide it
# was full at the placer's density, and 2,600 cells spilled past lane 3 to
# the east end, so it is 86.4 um wide (about 45% used) and the east end is
# left without rows. The west column holds about 260 um2. Each channel is
# 5.4 um wide, for the lane pins' vias, hold and repair buffers.

source $::env(TXS_FLOW)/common/floorplan_lib.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set lane_width 34.56
set bank_width 16.72
set bank_height 84.0

# Lanes
# Lanes 0 and 1 keep the hardened orientation, lanes 2 and 3 are mirrored
# so that every lane's pins face the spine.
set lanes [instances_of txs_lane]
set lane_x {10.80 50.76 215.96 255.92}
set lane_orient {R0 R0 MY MY}
foreach lane $lanes x $lane_x orient $lane_orient {
  place_macro -macro_name [$lane getName] -location [list $x $core_bottom] -orientation $orient
}

# Banks
# Both banks are upright and flush with the north edge, with their pin
# edges facing the spine logic between them. The rows under them join the
# spine to the decision pins on the south edge.
set banks [instances_of fakeram_256x128]
set bank_y [expr {$core_top - $bank_height}]
place_macro -macro_name [[lindex $banks 0] getName] -location [list 90.72 $bank_y] -orientation MY
place_macro -macro_name [[lindex $banks 1] getName] -location [list 193.84 $bank_y] -orientation R0

# Channels
# The global placer keeps logic out of the four channels, so the lane pins
# and the bank edges stay reachable. Repair buffers may still use them.
foreach {x0 x1} {45.36 50.76  85.32 90.72  210.56 215.96  250.52 255.92} {
  soft_blockage $x0 $core_bottom $x1 $core_top
}

# East end
# The rows stop 1.08 um past lane 3, so the spare length holds no cells and
# the placer cannot spread spine logic to it. A blockage there would leave
# the taps of those rows stranded.
set rows_end [dbu 291.60]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $rows_end} continue
  set name [$row getName]
  set site [$row getSite]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($rows_end - $x) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
  }
}

# Pins
# Coefficients enter on the north edge and decisions leave on the south
# edge, both on M5 over the spine logic. Everything else is on the west
# edge on M4, with the clocks in the middle.
set spine_west 108.52
set spine_east 192.76
place_pins_along [port_names {coef_ready coef_valid coef_data[*]}] north M5 $spine_west $spine_east
place_pins_along [port_names {dec_ready dec_valid dec_data[*]}] south M5 $spine_west $spine_east

set west_pins [concat \
  [port_names {scan_in[*] scan_out[*] scan_en}] \
  [port_names {cfg_rst_n cfg_req cfg_we cfg_addr[*]}] \
  [port_names {cfg_clk core_clk core_rst_n}] \
  [port_names {cfg_ack cfg_rdata[*]}] \
  [port_names {cfg_wdata[*]}]]
place_pins_along $west_pins west M4 [expr {$core_bottom + 2.0}] [expr {$core_top - 2.0}]
