# linnet_txs top level on ASAP7

export TXS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TXS_FLOW = $(TXS_ROOT)/flow
export TXS_LEVEL_DIR = $(TXS_FLOW)/linnet_txs
export LANE_VIEWS ?= $(TXS_ROOT)/build/flow/txs_lane/views

export DESIGN_NAME = linnet_txs
export PLATFORM = asap7

# Libraries
# LVT gives the flops, taps and clock buffers. SLVT is kept for the few
# cones that need it and is counted against its 25% cap after each stage.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(LANE_VIEWS)/txs_lane_top.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(LANE_VIEWS)/txs_lane_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $(LANE_VIEWS)/txs_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $(LANE_VIEWS)/txs_lane_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) \
                           $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                           $(LANE_VIEWS)/txs_lane_typical.lib
export GDS_ALLOW_EMPTY = fake.*
# The lanes' layout comes from the lane's routed GDS.
export ADDITIONAL_GDS = $(TXS_ROOT)/build/flow/txs_lane/results/asap7/txs_lane/base/6_final.gds

# Closure settings
# Scan chains keep each clock gate's flops together within tiles of
# TXS_SCAN_TILE um of each 10.8 um column (flow/common/scan_stitch.tcl),
# and every hold repair may use the R flavour's delay cells
# (TXS_HOLD_DELAY_CELLS), which the don't-use list bars elsewhere. With
# both, run 45's routed top held 2,346 hold buffers against run 40's 7,152
# and routed in 1 h 38 min against 2 h 2 min. TXS_BALANCE_GATED at 1
# delays the early register leaves toward the gated branches' median
# arrival, within TXS_BALANCE_WINDOW ps, once the macros' clock wires have
# repeaters (flow/linnet_txs/cts_balance.tcl). On run 45's placement that
# took 546 clock buffers and left 2,461 hold buffers after the tree step
# against 2,246 (run 47), so it is off.
# The memories are clocked TXS_MEMORY_CLOCK_ADVANCE ps ahead of the
# registers' mean (flow/common/cts_post.tcl). They need 50 ps of hold at
# every pin, and run 45's routed top kept 345 ps of setup slack or more at
# every memory input and 414 ps on every read path, so 40 ps of advance
# costs nothing there. The hold repair's margin (HOLD_SLACK_MARGIN below)
# is 6 ps: run 45 read hold +10.0 ps after the repair on the global routes,
# +6.0 ps at sign-off and +3.8 ps in the flat check, and the routed ECO
# mends what falls under its own 3 ps. With both, the global route of run
# 45's placement held 1,790 hold buffers against 2,346 (run 50).
# Chains stitched again leaf by leaf after the tree (TXS_SCAN_RESTITCH)
# lengthened the scan wire among the cost tables by a third and slowed
# detailed routing in runs 27, 30, 34 and 36, so it stays off.
# The block grid's M5 pairs stand every 10.8 um (TXS_M5_PITCH), with one
# more pair in the channel between the bank pairs (TXS_M5_EXTRA, offsets
# from the core's west edge), where run 24's drop peaked at 2.82%. The
# flow splits every net of more than 40 loads (TXS_MAX_FANOUT; 0 leaves
# the limit out), which took run 24's 66-load net off the slew limit in
# run 30.
# TXS_GATE_DIRECT_SINKS at N > 0 lets each clock gate of N registers or
# fewer drive them itself as TXS_GATE_DIRECT_MASTER, without the tree
# builder's cells; run 38's first routing passes read more markers with it
# (15,117 and 4,171 against run 36's 11,595 and 2,555), so it is off.
# Each can be set on make's command line.
export TXS_SCAN_RESTITCH ?= 0
export TXS_HOLD_DELAY_CELLS ?= 1
export TXS_M5_PITCH ?= 10.8
export TXS_M5_EXTRA ?= 159.3
export TXS_MAX_FANOUT ?= 40
export TXS_GATE_DIRECT_SINKS ?= 0
export TXS_GATE_DIRECT_MASTER ?= ICGx3_ASAP7_75t_L
export TXS_SCAN_TILE ?= 5.4
export TXS_BALANCE_GATED ?= 0
export TXS_BALANCE_WINDOW ?= 5
export TXS_MEMORY_CLOCK_ADVANCE ?= 40

# Synthesis
# The lane is read from its Liberty view and stays a black box, so its own
# sources and memory wrappers are left out.
# The stock adder map (FAx1, HAxp5) builds slow carry chains for 1 GHz, so
# it is left out with Yosys's own ABC pass, and ORFS's ABC speed script maps
# the gates.
export SYNTH_HDL_FRONTEND = slang
export LANE_SOURCES = $(wildcard $(TXS_ROOT)/rtl/txs_lane*.sv) \
                      $(TXS_ROOT)/rtl/txs_sram_128x64.sv \
                      $(TXS_ROOT)/rtl/txs_rf_64x64.sv
export VERILOG_FILES = $(sort $(filter-out $(LANE_SOURCES),$(wildcard $(TXS_ROOT)/rtl/*.sv)))
export SDC_FILE = $(TXS_ROOT)/constraints/linnet_txs_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 0

# Floorplan
# Outline, regions and pins are derived in floorplan.tcl.
export DIE_AREA = 0 0 302.4 75.6
export CORE_AREA = 0.216 0.27 302.184 75.33
export MACRO_PLACEMENT_TCL = $(TXS_LEVEL_DIR)/floorplan.tcl
# The macro placer only checks the fixed macros here, and a full-height lane
# with any halo fails its fit check. The halos that count are the row cuts.
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TXS_LEVEL_DIR)/pdn.tcl

# Placement
# Scan chains are stitched by location once the cells have a place.
export POST_GLOBAL_PLACE_TCL = $(TXS_FLOW)/common/scan_stitch.tcl
export PLACE_DENSITY = 0.62
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree
# As in the lane, the tree is built without the flow's own repair, and the
# banks' and lanes' clock pins are hung on it afterwards, each lane ahead
# of the registers by the latency written with its views.
# About 150 clock gates each drive a branch of their own, which the builder
# left up to 80 ps behind the free registers. Balancing levels across the
# gates cuts that skew, and with it the hold repair on scan-in paths.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
                  -buf_list $(CTS_BUF_LIST)
export PRE_CTS_TCL = $(TXS_FLOW)/common/cts_pre.tcl
export POST_CTS_TCL = $(TXS_FLOW)/common/cts_post.tcl
export CTS_BALANCE_TCL = $(TXS_LEVEL_DIR)/cts_balance.tcl
# Clock wires to the macros get repeaters every 60 um.
export MACRO_CLOCK_MAX_WIRE = 60
export SKIP_CTS_REPAIR_TIMING = 1
export TXS_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 6

# Final report
# The platform gives M8 and M9 no resistance, which stops the supply
# analysis of the mesh.
export PRE_FINAL_REPORT_TCL = $(TXS_LEVEL_DIR)/final_pre.tcl

# Global route
# flow/linnet_txs/global_route.tcl routes, repairs on the global routes
# and reroutes, reading the project's SDC again (see there). With the
# lanes' M5 closed by a routing obstruction in place of the abstract's M5
# obstructions, the global router no longer takes M6 capacity off over the
# lanes (flow/common/views.tcl). Congestion is still allowed, so that a
# few cells over capacity are left to the detailed router.
# More adjustment on M2 and M3 than the platform's 0.25 (run 20): the
# detailed router's first pass met 10,977 markers in place of 14,155 and
# its fifth 101 in place of 383.
export TXS_GRT_ADJUST = M2 0.5 M3 0.4
# Detailed routing stops after twenty passes. Run 20's reached 22 markers
# in its sixth pass and 17 in its seventh and eighth, eight minutes a pass
# on one busy thread; the stock limit of 64 passes would have taken it past
# a working day. Run 30, on the grid with M5 pairs every 5.4 um, still had
# 6 markers after ten passes (its last three read 44, 37 and 6 in 12, 8
# and 7 minutes), which sign-off reads as two shorts. Markers left at the
# limit stay in the sign-off's DRC.
export DETAILED_ROUTE_END_ITERATION = 20
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 \
                           -allow_congestion -verbose
