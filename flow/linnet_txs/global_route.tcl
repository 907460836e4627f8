# Top global route

# The stock step reroutes incrementally after power recovery without the
# congestion allowance, and stops on the cells over lanes 1 and 2 that only
# the global router reads as full. This step routes once and saves.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# The written SDC reads the port budgets about 300 ps off once the tree is
# built, so the constraints are read again as after the tree.
set ::clock_tree_built 1
source $::env(TXS_SDC)
source $::env(PLATFORM_DIR)/fastroute.tcl

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
