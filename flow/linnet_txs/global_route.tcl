# Top global route, then repair on the global routes
#
# The stock step reads the SDC that the tree step wrote, whose port budgets
# were computed before the tree, so this step reads the project's SDC
# again, as after the tree, and then routes, repairs and reroutes what the
# repair changed, as the stock step does.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

set ::clock_tree_built 1
source $::env(TXS_SDC)
source $::env(PLATFORM_DIR)/fastroute.tcl

# Layer adjustment beyond the platform's 0.25, as layer and fraction pairs
# (TXS_GRT_ADJUST in config.mk). Pins and the cells' own wires crowd M2
# and M3, and the detailed router's first pass met most of its markers
# there.
if {[env_var_exists_and_non_empty TXS_GRT_ADJUST]} {
  foreach {layer fraction} $::env(TXS_GRT_ADJUST) {
    set_global_routing_layer_adjustment $layer $fraction
  }
  puts "layer adjustment: $::env(TXS_GRT_ADJUST)"
}

# Scan-out buffers beside their ports
# Scan stitching leaves each scan_out buffer beside its chain's last flop or
# lane, up to 220 um from the west edge, and a BUFx2 there drove scan_out[7]
# at 400 ps of slew (run 16). Beside the port, the long wire becomes an
# inner net that repair_design can buffer.
set moved 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation [expr {[$box xMax] + [ord::microns_to_dbu 2.0]}] [$box yMin]
  $inst setPlacementStatus PLACED
  incr moved
}
puts "scan-out buffers moved beside their ports: $moved"

# Port buffers, so that their nets get global routes with the rest
source $::env(TXS_LEVEL_DIR)/port_buffers.tcl
txs_port_buffers
global_connect
detailed_placement

# No top wire over a lane
# The lane leaves M6 and M7 to the top, which draws its supply pairs and
# straps there. Once they are drawn, routing obstructions on both layers
# over each lane, 1 um inside its outline, keep the top's signals off them.
set inset [ord::microns_to_dbu 1.0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "txs_lane"} continue
  set box [$inst getBBox]
  foreach layer_name {M6 M7} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create [ord::get_db_block] $layer \
      [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
      [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
  }
}

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "Before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair, in the stock step's order
# Sign-off's slew limit is 320 ps; the repair aims 20 ps under it.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_max_transition 300 [current_design]
repair_design -slew_margin 0 -cap_margin 0
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
puts "After repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators -format end

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
