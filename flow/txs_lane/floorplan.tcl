# txs_lane floorplan: pins on the east edge, cost memories facing them

# The lane is 84.024 x 36.72 um (1,556 sites by 136 rows), so that two lanes
# stack in the top's 75.87 um core with a 2.43 um channel between them. Its
# own rows stop 0.27 um short of the north and south edges and 0.216 um
# short of the others, so that the outer rails and their vias lie inside it
# and no followpin ends on the edge as a pin. At the trial synthesis the lane
# held 1,471 um2 of cells with scan flops and 595 um2 of memories, 67% of
# the outline. The top places it R0 west of its spine and MY east of it, so
# the pin edge always faces the spine.

source $::env(TXS_FLOW)/common/floorplan_lib.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

# Cost memories
# Both stand upright and mirrored at the west end, so that their pin edges
# face east into the logic and no east-west wire has to pass them. The
# narrow range memory is against the north edge, the base memory against
# the south edge 7.9 um further east, and the range memory's pins beside
# the base memory leave through that channel. Placed pin edge to pin edge
# across a 13 um channel, and with the range memory 40 um in, their pins
# and the wires around them overflowed M2 and M4 at global route (453 and
# 1,611 overflows, run 14). Each memory sits 0.54 um above a multiple of
# 2.16 um (the common step of the rows and the M4 tracks) and 0.216 um east
# of a multiple of 0.432 um (that of the sites and the M3 and M5 tracks),
# as both did in run 8, so that their M4 pins meet the tracks as they did
# there. Off that grid, a pin of the base memory's next to its own supply
# bar kept a short through 20 passes of detailed routing.
set base_memory [lindex [instances_of fakeram7_128x64] 0]
set range_memory [lindex [instances_of fakeregfile_64x64] 0]
place_macro -macro_name [$range_memory getName] -location {0.216 7.02} -orientation MY
place_macro -macro_name [$base_memory getName] -location {17.928 0.54} -orientation MY

# Pins
# All pins are on the east edge on M4, because M5 runs north and south. The
# results are at the south end, the clock, scan and parameters in the
# middle, and the table port at the north end.
set table_pins [port_names {tbl_we tbl_re tbl_sel tbl_half tbl_addr[*] tbl_wdata[*] tbl_rdata[*]}]
set read_pins [port_names {pass_start prm_size[*] prm_quant[*] prm_round[*] prm_dequant[*]
                           rd_valid rd_first rd_last rd_class[*] rd_data[*]}]
set control_pins [port_names {core_clk lane_rst scan_en scan_in[*] scan_out[*]}]
set result_pins [port_names {res_valid res_rate[*] res_dist[*] res_eob[*] res_eob_level[*]
                             res_dc_nz res_dc_sign}]

set pins [concat $result_pins $control_pins $read_pins $table_pins]
place_pins_along $pins east M4 [expr {$core_bottom + 0.5}] [expr {$core_top - 0.5}]
