# txs_lane partition on ASAP7

export TXS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TXS_FLOW = $(TXS_ROOT)/flow
export TXS_LEVEL_DIR = $(TXS_FLOW)/txs_lane

export DESIGN_NAME = txs_lane
export PLATFORM = asap7

# Libraries
# LVT gives the flops, taps and clock buffers. SLVT is kept for the few
# cones that need it and is counted against its 25% cap after each stage.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export COST_MEMORY_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                          $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export COST_MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(COST_MEMORY_LEFS)
export ADDITIONAL_LIBS = $(COST_MEMORY_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(COST_MEMORY_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(COST_MEMORY_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(COST_MEMORY_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
# The stock adder map (FAx1, HAxp5) builds slow carry chains for 1 GHz, so
# it is left out with Yosys's own ABC pass, and ORFS's ABC speed script maps
# the gates.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(TXS_ROOT)/rtl/txs_lane*.sv)) \
                       $(TXS_ROOT)/rtl/txs_sram_128x64.sv \
                       $(TXS_ROOT)/rtl/txs_rf_64x64.sv
export SDC_FILE = $(TXS_ROOT)/constraints/txs_lane_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 0

# Floorplan
# Outline, memory placement and pins are derived in floorplan.tcl.
export DIE_AREA = 0 0 84.024 36.72
export CORE_AREA = 0.216 0.27 83.808 36.45
export MACRO_PLACEMENT_TCL = $(TXS_LEVEL_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TXS_LEVEL_DIR)/pdn.tcl

# Placement
# Scan chains are stitched by location once the cells have a place.
export POST_GLOBAL_PLACE_TCL = $(TXS_FLOW)/common/scan_stitch.tcl
export PLACE_DENSITY = 0.70
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Clock tree
# The tree is built without the flow's own repair, which would time the
# ports against the ideal clock. cts_post.tcl reads TXS_SDC again once the
# tree exists and repairs both corners. The hold margin covers the few
# picoseconds by which flat timing at the top reads worse than the lane
# alone.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(TXS_FLOW)/common/cts_pre.tcl
export POST_CTS_TCL = $(TXS_FLOW)/common/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TXS_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# The top's trial switches of the tree step (flow/common/cts_post.tcl) stay
# off in the lane, whatever make's command line sets.
override export TXS_SCAN_RESTITCH = 0
override export TXS_HOLD_DELAY_CELLS = 0
