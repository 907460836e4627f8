# txs_lane floorplan: cost memories on the west edge, pins on the east edge

# The outline in config.mk is 34.56 x 90.72 um (640 sites), the height of
# the top's core. The lane's own rows stop 0.27 um short of its north and
# south edges and 0.216 um short of the others, so that the outer rails and
# their vias lie inside it and no followpin ends on the edge as a pin. At
# the trial synthesis the lane had 1,333 um2 of cells, 1,425 with scan
# flops, and 595 um2 of memories. At 65% that is 3,108 um2, so 34.3 um
# wide. The lane is placed with its pins toward the top's spine (R0 west of
# it, MY east of it), so one edge carries all 342 pins.

source $::env(TXS_FLOW)/common/floorplan_lib.tcl

set block [ord::get_db_block]
set die_height [microns [[$block getDieArea] dy]]

# Cost memories
# Both sit against the west edge, mirrored (MY) so that their pins face the
# logic. They are stacked around the middle of the lane with only their
# halos between them, so the read stage between context and level select
# sees both within a few microns.
set base_memory [lindex [instances_of fakeram7_128x64] 0]
set range_memory [lindex [instances_of fakeregfile_64x64] 0]
place_macro -macro_name [$base_memory getName] -location {0.216 45.90} -orientation MY
place_macro -macro_name [$range_memory getName] -location {0.216 15.66} -orientation MY

# Pins
# All pins are on the east edge on M4. The table port is at the north end,
# the parameter and read bus in the middle next to the clock, and the
# results at the south end, nearest the decision unit in the top's spine.
set table_pins [port_names {tbl_we tbl_re tbl_sel tbl_addr[*] tbl_wdata[*] tbl_rdata[*]}]
set read_pins [port_names {pass_start prm_size[*] prm_quant[*] prm_round[*] prm_dequant[*]
                           rd_valid rd_first rd_last rd_class[*] rd_data[*]}]
set control_pins [port_names {core_clk lane_rst scan_en scan_in[*] scan_out[*]}]
set result_pins [port_names {res_valid res_rate[*] res_dist[*] res_eob[*] res_eob_level[*]
                             res_dc_nz res_dc_sign}]

set pins [concat $result_pins $control_pins $read_pins $table_pins]
place_pins_along $pins east M4 1.0 [expr {$die_height - 1.0}]
