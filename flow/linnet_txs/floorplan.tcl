# linnet_txs floorplan: lane 0 west of the spine, lanes 1 and 2 east of it

# At placement the top's own cells take 3,318 um2, the four bank halves
# 2,809 um2 and each lane 2,057 um2 of cells and memories (runs 13 and 14),
# 12,364 um2 in all with taps. 54% of that is a core of 22,900 um2. With
# two 36.72 um lanes stacked and 1.62 um between them the core is 75.06 um
# high (278 rows), and the die adds 0.27 um above and below and 0.216 um at
# each end for the outer rails: 75.6 um high and, at 4:1, 302.4 um wide
# (22,861 um2). The core is 301.968 x 75.06 um, 22,666 um2, so the block
# starts at 54.5%. From west to east:
#
#   west column    0.00 -  10.80   clock entry, register port, cfg_clk half of the bridge
#   west block    10.80 -  94.82   lane 0 (R0, pins east) in the south half,
#                                  open rows in the north half for the core half
#                                  of the bridge, the register file and table loader
#   channel       94.82 - 100.22
#   spine        100.22 - 212.76   bank halves along the north edge, ingress between
#                                  the two pairs, read sequencer and crossbar below
#                                  them, decision unit in the south band
#   channel      212.76 - 218.16
#   east block   218.16 - 302.18   lane 1 (MY) north, lane 2 (MY) south, pins west
#
# No lane sits behind another, so every lane's pins face top logic and the
# register port reaches the spine through rows.

source $::env(TXS_FLOW)/common/floorplan_lib.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set core_right [microns [$core xMax]]
set site 0.054
set row_height 0.27

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Lanes
set lane_width 84.024
set lane_height 36.72
set lanes [instances_of txs_lane]
if {[llength $lanes] != 3} {
  error "floorplan: expected 3 lanes, found [llength $lanes]"
}
set east_x [expr {$core_right - $lane_width}]
set north_y [expr {$core_top - $lane_height}]
lassign $lanes lane_0 lane_1 lane_2
place_macro -macro_name [$lane_0 getName] -location [list 10.8 $core_bottom] -orientation R0
place_macro -macro_name [$lane_1 getName] -location [list $east_x $north_y] -orientation MY
place_macro -macro_name [$lane_2 getName] -location [list $east_x $core_bottom] -orientation MY

# Banks
# Each bank is a pair of upright halves with their pin edges facing across
# an 11.88 um channel, the west half mirrored. The two pairs stand against
# the north edge with a 14.04 um gap between them for the ingress, under
# the coefficient pins.
set spine_west [expr {10.8 + $lane_width + 5.4}]
set spine_east [expr {$east_x - 5.4}]
set bank_width 16.72
set bank_height 42.0
set pair_channel 11.88
set pair_gap 14.04
set banks_width [expr {4 * $bank_width + 2 * $pair_channel + $pair_gap}]
set bank_x0 [snap [expr {($spine_west + $spine_east - $banks_width) / 2.0}] $site]
set bank_y [expr {floor(($core_top - $bank_height) / $row_height + 1e-6) * $row_height}]

set bank_x {}
set x $bank_x0
foreach step [list [expr {$bank_width + $pair_channel}] [expr {$bank_width + $pair_gap}] \
                   [expr {$bank_width + $pair_channel}] 0] {
  lappend bank_x [snap $x $site]
  set x [expr {$x + $step}]
}

set halves {}
foreach bank {u_bank_0 u_bank_1} {
  lappend halves [$block findInst $bank.u_low] [$block findInst $bank.u_high]
}
foreach half $halves x $bank_x orient {MY R0 MY R0} {
  if {$half eq "NULL"} {
    error "floorplan: bank half not found"
  }
  place_macro -macro_name [$half getName] -location [list $x $bank_y] -orientation $orient
}
set gap_west [expr {[lindex $bank_x 1] + $bank_width}]
set gap_east [lindex $bank_x 2]

# Channels
# Lane pins and their vias, and repair buffers, use the channels beside the
# lanes' pin edges; the global placer keeps logic out of them.
set lane_top [expr {$core_bottom + $lane_height}]
soft_blockage [expr {10.8 + $lane_width}] $core_bottom $spine_west $lane_top
soft_blockage $spine_east $core_bottom $east_x $core_top

# The 1.62 um between lanes 1 and 2 is all halo, so its rows go.
set east_rows_start [dbu [expr {$east_x - 1.08}]]
set gap_bottom [dbu [expr {$lane_top - 0.01}]]
set gap_top [dbu [expr {$north_y + 0.01}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $gap_bottom || [$box yMax] > $gap_top} continue
  if {[$box xMax] <= $east_rows_start} continue
  set name [$row getName]
  set site_master [$row getSite]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($east_rows_start - $x) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site_master $x $y $orient HORIZONTAL $sites $spacing
  }
}

# Cost tables
# The end-of-block and base-EOB tables (1,856 flops, written only through
# the register port) are left to the placer, which puts them in the open
# rows beside the register file. Held in the spine's south band by a region
# (run 15), they filled the spine's rows, the ingress's descriptor copies
# and the decision unit's parameter entries went to the open rows instead,
# and global route overflowed in 4,939 cells where their buses cross the
# bank halves. The decision input's lookup keeps its slack either way
# (+21.3 ps free, +9.4 ps held, at placement).

# Pins
# Coefficients enter on the north edge over the gap between the bank pairs,
# and decisions leave on the south edge over the middle of the spine, both
# on M5. The register port, clocks, resets and scan are on the west edge on
# M4, beside the open rows north of lane 0.
#
# No M5 pin stands on the column of one of the block grid's M5 supply
# pairs (pdn.tcl: a VSS and a VDD strap of 0.12 um, 0.072 um apart, a pair
# every TXS_M5_PITCH um from 2.7 um east of the core's west edge), nor within
# 0.2 um of it. The power grid generator drops the via stack from a
# stripe to the outer row's rail where a pin lies beside it (PDN-0195,
# run 23: the north rail between the bank pairs, x 150.6 to 162.4 um, then
# had no path to VSS, and the stack added after routing met coef_data[20]'s
# wires in four places).
# The pitch and the single pairs follow pdn.tcl's TXS_M5_PITCH and
# TXS_M5_EXTRA (config.mk).
set core_left [microns [$core xMin]]
set m5_pitch $::env(TXS_M5_PITCH)
set m5_supply_columns {}
for {set strap [expr {$core_left + 2.7}]} {$strap < $core_right} {set strap [expr {$strap + $m5_pitch}]} {
  lappend m5_supply_columns [list [expr {$strap - 0.06 - 0.2}] [expr {$strap + 0.192 + 0.06 + 0.2}]]
}
foreach offset [expr {[info exists ::env(TXS_M5_EXTRA)] ? $::env(TXS_M5_EXTRA) : {}}] {
  set strap [expr {$core_left + $offset}]
  lappend m5_supply_columns [list [expr {$strap - 0.06 - 0.2}] [expr {$strap + 0.192 + 0.06 + 0.2}]]
}
place_pins_along [port_names {coef_ready coef_valid coef_data[*]}] north M5 \
  [expr {$gap_west + 1.0}] [expr {$gap_east - 1.0}] $m5_supply_columns
place_pins_along [port_names {dec_ready dec_valid dec_data[*]}] south M5 120.0 195.0 \
  $m5_supply_columns

set west_pins [concat \
  [port_names {scan_in[*] scan_out[*] scan_en}] \
  [port_names {cfg_rst_n cfg_req cfg_we cfg_addr[*]}] \
  [port_names {cfg_clk core_clk core_rst_n}] \
  [port_names {cfg_ack cfg_rdata[*]}] \
  [port_names {cfg_wdata[*]}]]
place_pins_along $west_pins west M4 [expr {$lane_top + 2.0}] [expr {$core_top - 1.0}]
