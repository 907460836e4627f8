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

# Lanes' edge strips closed on M2 to M4
# The lane's abstract obstructs M4 only to 0.26 um from its north and south
# edges, and run 20's top routed M4 along those strips inside lane 0 and
# dropped from M5 onto them, through the lane's M5 obstruction and onto its
# supply pins (M5 shorts at x 44.7 and 50.1, y 36.5 to 36.7, that the last
# passes did not clear). Routing obstructions on M2 to M4 over each lane,
# all but the 1 um strip along its pin edge, keep the top's wires out.
set strip [ord::microns_to_dbu 1.0]
set closed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "txs_lane"} continue
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  # R0 and MX lanes face east, MY and R180 lanes west.
  if {[$inst getOrient] in {R0 MX}} {
    set x1 [expr {$x1 - $strip}]
  } else {
    set x0 [expr {$x0 + $strip}]
  }
  foreach layer_name {M2 M3 M4} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create [ord::get_db_block] $layer $x0 [$box yMin] $x1 [$box yMax]
  }
  incr closed
}
puts "lane edge strips closed on M2 to M4: $closed lanes"

# North and south pins clear of the M5 supply stripes
# Pin placement does not see the power grid, and six of the M5 pins on the
# north and south edges lay under or beside an M5 stripe's end (run 20:
# dec_data[96] at x 175.680 under the VSS stripe at 175.656 to 175.776,
# 0.056 um below its end). Pin and stripe are both fixed, so the detailed
# router could not clear their spacing and short markers. Each such pin
# moves along its edge, a track at a time, to the nearest M5 track that
# keeps 0.15 um from every stripe and holds no other pin.
proc txs_pins_clear_of_stripes {} {
  set block [ord::get_db_block]
  set m5 [[ord::get_db_tech] findLayer M5]
  set pitch [$m5 getPitchX]
  set clear [ord::microns_to_dbu 0.15]
  set stripes {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $m5} continue
        lappend stripes [list [$shape xMin] [$shape xMax]]
      }
    }
  }
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $m5} continue
        lappend pins [list $bterm $bpin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set taken [dict create]
  foreach pin $pins {
    lassign $pin bterm bpin x0 y0 x1 y1
    dict set taken "$y0 $x0" 1
  }
  proc hits {x0 x1 stripes clear} {
    foreach stripe $stripes {
      lassign $stripe s0 s1
      if {$x0 < $s1 + $clear && $x1 > $s0 - $clear} { return 1 }
    }
    return 0
  }
  set moved 0
  foreach pin $pins {
    lassign $pin bterm bpin x0 y0 x1 y1
    if {![hits $x0 $x1 $stripes $clear]} continue
    set width [expr {$x1 - $x0}]
    set found ""
    for {set step 1} {$step < 40 && $found eq ""} {incr step} {
      foreach sign {-1 1} {
        set nx0 [expr {$x0 + $sign * $step * $pitch}]
        if {[dict exists $taken "$y0 $nx0"]} continue
        if {[hits $nx0 [expr {$nx0 + $width}] $stripes $clear]} continue
        set found $nx0
        break
      }
    }
    if {$found eq ""} { error "no free M5 track near [$bterm getName]" }
    dict unset taken "$y0 $x0"
    dict set taken "$y0 $found" 1
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $m5 $found $y0 [expr {$found + $width}] $y1
    $bpin setPlacementStatus $status
    puts "pin [$bterm getName] moved from x [ord::dbu_to_microns $x0] to [ord::dbu_to_microns $found] um"
    incr moved
  }
  puts "pins moved clear of the M5 stripes: $moved"
}
txs_pins_clear_of_stripes

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# The SDC again, on the global routes' parasitics: its port budgets refer
# to the register whose clock arrival is nearest the mean, and chosen at
# the tree's estimate, that register can differ from sign-off's by 12 ps
# (flow/common/eco_timing.tcl).
source $::env(TXS_SDC)
set_propagated_clock [all_clocks]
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
# The delay cells stay barred here. On run 47's tree they saved 19 of this
# repair's 178 hold buffers, and one path to u_regfile.cost_value_q[3] then
# missed setup by 13.6 ps after the reroute, against +10.3 ps without them
# (run 48).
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
report_checks -path_delay max -fields {slew cap} -digits 1
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -violators -format end

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
