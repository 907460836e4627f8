# Second half of the timing ECO: the swaps that eco_timing.tcl chose are
# applied to the routed database as read from its file, with its patch
# wires, and supply rails without a via stack get one (supply_vias.tcl).
#
#   in:  ECO_IN_DB, ECO_SWAPS
#   out: ECO_OUT_DB, ECO_OUT_SDC

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_IN_DB)] 5_1_grt.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set file [open $::env(ECO_SWAPS)]
set count 0
foreach line [split [read $file] \n] {
  if {[string trim $line] eq ""} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} { error "ECO swap $name $master_name: not in the database" }
  $inst swapMaster $master
  incr count
}
close $file
puts "ECO swaps applied: $count"

source $::env(TXS_FLOW)/common/supply_vias.tcl

orfs_write_db $::env(ECO_OUT_DB)
orfs_write_sdc $::env(ECO_OUT_SDC)
