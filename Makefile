# Linnet-TXS build on the installed ORFS (asap7)

FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build/flow
# Every stage runs on eight threads, detailed routing of the top on seven,
# and results repeat only at the same counts. The top's detailed router
# kept about seven threads busy in its first pass and fewer after it, on
# twelve as on seven (runs 18 and 19).
NUM_CORES ?= 8
TOP_ROUTE_CORES ?= 8
TOP_DRT_CORES ?= 7

# The platform sets DONT_USE_CELLS itself, so the list is given on make's
# command line. DFFHQx4 is the only flop with Q, and it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

LANE_WORK := $(BUILD)/txs_lane
TOP_WORK := $(BUILD)/linnet_txs
LANE_RESULTS := $(LANE_WORK)/results/asap7/txs_lane/base
TOP_RESULTS := $(TOP_WORK)/results/asap7/linnet_txs/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/linnet_txs/base
LANE_VIEWS := $(LANE_WORK)/views

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD)/$(1) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)'

openroad_batch = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: lane-synth lane-floorplan lane-place lane-views lane-report lane-image
.PHONY: lane-cts lane-grt lane-route lane-final
.PHONY: top-synth top-floorplan top-place top-report top-image top-broadcast
.PHONY: top-cts top-grt top-route top-route-repair top-eco top-final top-views handoff signoff
.PHONY: check-floorplan place clean-flow

# Lane partition

# Synthesis, then scan flops swapped in on the netlist
lane-synth:
	$(call orfs,txs_lane) $(LANE_RESULTS)/1_2_yosys.v
	$(call orfs,txs_lane) run RUN_SCRIPT=$(CURDIR)/flow/common/scan_netlist.tcl RUN_LOG_NAME_STEM=1_2_scan
	$(call orfs,txs_lane) synth

lane-floorplan: lane-synth
	$(call orfs,txs_lane) floorplan

lane-place: lane-floorplan
	$(call orfs,txs_lane) place

# Each stage starts from the database that the one before it saved.
lane-cts: $(LANE_RESULTS)/3_place.odb
	$(call orfs,txs_lane) do-cts

lane-grt: $(LANE_RESULTS)/4_cts.odb
	$(call orfs,txs_lane) do-5_1_grt

lane-route: $(LANE_RESULTS)/5_1_grt.odb
	$(call orfs,txs_lane) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

lane-final: $(LANE_RESULTS)/5_route.odb
	$(call orfs,txs_lane) do-finish do-gds

$(LANE_RESULTS)/3_place.odb:
	$(MAKE) lane-place

$(LANE_RESULTS)/4_cts.odb:
	$(MAKE) lane-cts

$(LANE_RESULTS)/5_1_grt.odb:
	$(MAKE) lane-grt

$(LANE_RESULTS)/5_route.odb:
	$(MAKE) lane-route

$(LANE_RESULTS)/6_final.odb:
	$(MAKE) lane-final

# One session for each corner, because a session with both loaded gives
# the fast view the slow clock-to-output.
lane-views: $(LANE_VIEWS)/txs_lane_slow.lib $(LANE_VIEWS)/txs_lane_fast.lib $(LANE_VIEWS)/txs_lane_typical.lib

# LANE_VIEW_STAGE=3_place gives views of the placed lane, so that CI can
# place the top without routing the lane first.
LANE_VIEW_STAGE ?= 6_final

$(LANE_VIEWS)/txs_lane_%.lib: $(LANE_RESULTS)/$(LANE_VIEW_STAGE).odb flow/common/views.tcl
	mkdir -p $(LANE_VIEWS)
	VIEW_DB=$< VIEW_SPEF=$(LANE_RESULTS)/$(LANE_VIEW_STAGE).spef VIEW_DIR=$(LANE_VIEWS) VIEW_CORNER=$* \
	$(call orfs,txs_lane) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
		RUN_LOG_NAME_STEM=views_$*

# Placed timing, cell mix and utilization, and a picture
lane-report:
	$(call orfs,txs_lane) run RUN_SCRIPT=$(CURDIR)/flow/common/place_report.tcl \
		RUN_LOG_NAME_STEM=place_report

lane-image:
	$(call orfs,txs_lane) run RUN_SCRIPT=$(CURDIR)/flow/common/save_image.tcl \
		RUN_LOG_NAME_STEM=image IMAGE_DB=$(LANE_RESULTS)/3_place.odb \
		IMAGE_FILE=$(BUILD)/txs_lane_place.png IMAGE_WIDTH=240

# Top level

# The lane is read from its views in build/flow/txs_lane/views.
top-synth: lane-views
	$(call orfs,linnet_txs) $(TOP_RESULTS)/1_2_yosys.v
	$(call orfs,linnet_txs) run RUN_SCRIPT=$(CURDIR)/flow/common/scan_netlist.tcl RUN_LOG_NAME_STEM=1_2_scan
	$(call orfs,linnet_txs) synth

top-floorplan: top-synth
	$(call orfs,linnet_txs) floorplan

top-place: top-floorplan
	$(call orfs,linnet_txs) place

top-cts: $(TOP_RESULTS)/3_place.odb
	$(call orfs,linnet_txs) do-cts

top-grt: $(TOP_RESULTS)/4_cts.odb
	$(call orfs,linnet_txs) NUM_CORES=$(TOP_ROUTE_CORES) run \
		RUN_SCRIPT=$(CURDIR)/flow/linnet_txs/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt

top-route: $(TOP_RESULTS)/5_1_grt.odb
	rm -f $(TOP_RESULTS)/5_2_route_drt.odb $(TOP_RESULTS)/5_2_route_repair_pins.txt \
		$(TOP_REPORTS)/5_2_route_repair.rpt
	$(call orfs,linnet_txs) NUM_CORES=$(TOP_DRT_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Repair of the markers that detailed routing leaves at its pass limit, on
# the routed database (flow/common/route_repair.tcl), then the fill again.
# The nets that the markers name lose their wires and are routed again,
# the rest kept. A round that the router stops on a pin without an access
# point (DRT-1231) names the pin, and the next round, in a new session,
# frees that pin's net too; three rounds at most. Not in make signoff:
# on run 30's routed top the router's first pass went over the whole block
# again (20 minutes) and turned the six markers into 701 and then 745 and
# 611, with two DRT-1231 stops on the way (run 35, runs/top_last_misses.rst).
REPAIR_ROUNDS ?= 3
top-route-repair:
	for round in $$(seq $(REPAIR_ROUNDS)); do \
		$(call orfs,linnet_txs) NUM_CORES=$(TOP_DRT_CORES) run \
			RUN_SCRIPT=$(CURDIR)/flow/common/route_repair.tcl \
			RUN_LOG_NAME_STEM=5_2_route_repair_$$round && break; \
		grep -q "DRT-1231" $(TOP_REPORTS)/5_2_route_repair.rpt || exit 1; \
		if [ $$round = $(REPAIR_ROUNDS) ]; then exit 1; fi; \
	done
	$(call orfs,linnet_txs) NUM_CORES=$(TOP_DRT_CORES) do-5_3_fillcell do-5_route do-5_route.sdc

# Timing ECO on the routed top (flow/common/eco_timing.tcl): the routed
# wires are extracted and read at both corners, and setup and hold that
# miss by more than the margins (ps) are mended by swapping cells on the
# failing paths between the R, L and SL flavours, which share layout and
# pins, so that no wire changes. 5_route.odb, the stock step's copy of
# 5_3_fillcell.odb, is replaced; with nothing to mend it is written out
# unchanged.
# The ECO reads its SDC after the SPEF, as sign-off does, and then times
# run 21's scan-in hold path as sign-off does (it read it 12 ps better
# before, with the SDC first: flow/common/eco_timing.tcl), so 3 ps of hold
# margin is kept; slew 310 ps leaves 10 ps under the sign-off's 320.
# Setup keeps 10 ps: the flat timing check, which reads the lanes' own
# netlist and wires, found run 40's worst lane-to-decision path (lane 1's
# res_eob[3] to u_decision.eob_cost_in_q[0]) at -4.1 ps at SS where the
# sign-off, on the lanes' timing view, read the top at +2.3 ps with the
# ECO's 2 ps margin.
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 3
ECO_SLEW_LIMIT ?= 310
top-eco: $(TOP_RESULTS)/5_3_fillcell.odb
	$(call orfs,linnet_txs) NUM_CORES=$(TOP_ROUTE_CORES) run \
		RUN_SCRIPT=$(CURDIR)/flow/common/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco \
		ECO_IN_DB=$(TOP_RESULTS)/5_3_fillcell.odb \
		ECO_SWAPS=$(TOP_RESULTS)/5_4_eco_swaps.txt \
		ECO_OUT_REPORT=$(TOP_REPORTS)/5_4_eco.rpt \
		ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT)
	$(call orfs,linnet_txs) NUM_CORES=$(TOP_ROUTE_CORES) run \
		RUN_SCRIPT=$(CURDIR)/flow/common/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply \
		ECO_IN_DB=$(TOP_RESULTS)/5_3_fillcell.odb \
		ECO_SWAPS=$(TOP_RESULTS)/5_4_eco_swaps.txt \
		ECO_OUT_DB=$(TOP_RESULTS)/5_route.odb \
		ECO_OUT_SDC=$(TOP_RESULTS)/5_route.sdc

top-final: $(TOP_RESULTS)/5_route.odb $(LANE_RESULTS)/6_final.odb
	$(call orfs,linnet_txs) NUM_CORES=$(TOP_ROUTE_CORES) do-finish do-gds

$(TOP_RESULTS)/3_place.odb:
	$(MAKE) top-place

$(TOP_RESULTS)/4_cts.odb:
	$(MAKE) top-cts

$(TOP_RESULTS)/5_1_grt.odb:
	$(MAKE) top-grt

$(TOP_RESULTS)/5_route.odb:
	$(MAKE) top-route

$(TOP_RESULTS)/6_final.odb:
	$(MAKE) top-final

# Hand-off views of the top, one session a corner as for the lane
TOP_VIEWS := $(TOP_WORK)/views

top-views: $(TOP_VIEWS)/linnet_txs_slow.lib $(TOP_VIEWS)/linnet_txs_fast.lib $(TOP_VIEWS)/linnet_txs_typical.lib

$(TOP_VIEWS)/linnet_txs_%.lib: $(TOP_RESULTS)/6_final.odb flow/common/views.tcl
	mkdir -p $(TOP_VIEWS)
	VIEW_DB=$< VIEW_SPEF=$(TOP_RESULTS)/6_final.spef VIEW_DIR=$(TOP_VIEWS) VIEW_CORNER=$* \
	$(call orfs,linnet_txs) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
		RUN_LOG_NAME_STEM=views_$*

top-report:
	$(call orfs,linnet_txs) run RUN_SCRIPT=$(CURDIR)/flow/common/place_report.tcl \
		RUN_LOG_NAME_STEM=place_report

top-image:
	$(call orfs,linnet_txs) run RUN_SCRIPT=$(CURDIR)/flow/common/save_image.tcl \
		RUN_LOG_NAME_STEM=image IMAGE_DB=$(TOP_RESULTS)/3_place.odb \
		IMAGE_FILE=$(BUILD)/linnet_txs_place.png IMAGE_WIDTH=1400

place: lane-place top-place

# Floorplan and scan targets on the placed databases
# The floorplan check on the placed databases, or on the routed ones with
# FLOORPLAN_STAGE=6_final (sign-off). The lane's contents are counted from
# its placed database either way.
FLOORPLAN_STAGE ?= 3_place
check-floorplan:
	CHECK_DB=$(LANE_RESULTS)/$(FLOORPLAN_STAGE).odb CHECK_CONFIG=flow/txs_lane/config.mk \
		$(openroad_batch) scripts/check_floorplan.tcl
	CHECK_DB=$(TOP_RESULTS)/$(FLOORPLAN_STAGE).odb CHECK_CONFIG=flow/linnet_txs/config.mk \
		CHECK_LANE_DB=$(LANE_RESULTS)/3_place.odb \
		$(openroad_batch) scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(BUILD)/txs_lane $(BUILD)/linnet_txs

# Slack from each broadcast register copy, for the clone record
top-broadcast:
	$(call orfs,linnet_txs) LANE_VIEWS=$(LANE_VIEWS) run \
		RUN_SCRIPT=$(CURDIR)/flow/common/broadcast_report.tcl RUN_LOG_NAME_STEM=broadcast

# Hand-off
# GDS, LEF, Liberty and SPEF at each corner, the netlist with its scan chains
# and the SDC of each mode and corner, for both levels, from the routed
# databases.
HANDOFF := $(CURDIR)/build/handoff
CORNERS := slow typical fast

# SPEF at each corner, one session a corner like the Liberty views. The ORFS
# final step writes a single 6_final.spef for no named corner.
.PHONY: lane-spef top-spef

lane-spef: $(foreach corner,$(CORNERS),$(LANE_VIEWS)/txs_lane_$(corner).spef)

top-spef: $(foreach corner,$(CORNERS),$(TOP_VIEWS)/linnet_txs_$(corner).spef)

# Written under a temporary name and renamed at the end, so that a session
# that stops part way leaves no SPEF that make would take as up to date.
$(LANE_VIEWS)/txs_lane_%.spef: $(LANE_RESULTS)/6_final.odb flow/common/spef_corners.tcl
	mkdir -p $(LANE_VIEWS)
	rm -f $@ $@.part
	SPEF_DB=$< SPEF_FILE=$@.part SPEF_CORNER=$* \
	$(call orfs,txs_lane) run RUN_SCRIPT=$(CURDIR)/flow/common/spef_corners.tcl \
		RUN_LOG_NAME_STEM=spef_$*
	mv $@.part $@

$(TOP_VIEWS)/linnet_txs_%.spef: $(TOP_RESULTS)/6_final.odb flow/common/spef_corners.tcl
	mkdir -p $(TOP_VIEWS)
	rm -f $@ $@.part
	SPEF_DB=$< SPEF_FILE=$@.part SPEF_CORNER=$* \
	$(call orfs,linnet_txs) run RUN_SCRIPT=$(CURDIR)/flow/common/spef_corners.tcl \
		RUN_LOG_NAME_STEM=spef_$*
	mv $@.part $@

# Stand-alone SDC of each level, mode and corner (flow/common/handoff_sdc.tcl).
# The project's SDCs take their port budgets from the sign-off tool's
# at_mean_arrival, which chip integration does not have. Each file here has
# those budgets as numbers that include the routed tree's arrival at one
# corner, so a level has one file for each mode and corner.
MODES := func shift
LANE_SDCS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(LANE_VIEWS)/txs_lane_$(mode)_$(corner).sdc))
TOP_SDCS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(TOP_VIEWS)/linnet_txs_$(mode)_$(corner).sdc))
sdc_mode = $(firstword $(subst _, ,$(1)))
sdc_corner = $(lastword $(subst _, ,$(1)))

.PHONY: handoff-sdc
handoff-sdc: $(LANE_SDCS) $(TOP_SDCS)

$(LANE_VIEWS)/txs_lane_%.sdc: $(LANE_RESULTS)/6_final.odb flow/common/handoff_sdc.tcl \
		$(foreach mode,$(MODES),constraints/txs_lane_$(mode).sdc) \
		$(foreach corner,$(CORNERS),$(LANE_VIEWS)/txs_lane_$(corner).spef)
	HANDOFF_DB=$< HANDOFF_CORNER=$(call sdc_corner,$*) \
	HANDOFF_SPEF=$(LANE_VIEWS)/txs_lane_$(call sdc_corner,$*).spef \
	HANDOFF_MODE_SDC=$(CURDIR)/constraints/txs_lane_$(call sdc_mode,$*).sdc \
	HANDOFF_SDC=$@ HANDOFF_SCRATCH=$(LANE_WORK)/handoff_sdc/$* \
	$(call orfs,txs_lane) run RUN_SCRIPT=$(CURDIR)/flow/common/handoff_sdc.tcl \
		RUN_LOG_NAME_STEM=handoff_sdc_$*

$(TOP_VIEWS)/linnet_txs_%.sdc: $(TOP_RESULTS)/6_final.odb flow/common/handoff_sdc.tcl \
		$(foreach mode,$(MODES),constraints/linnet_txs_$(mode).sdc) \
		$(foreach corner,$(CORNERS),$(TOP_VIEWS)/linnet_txs_$(corner).spef $(LANE_VIEWS)/txs_lane_$(corner).lib)
	HANDOFF_DB=$< HANDOFF_CORNER=$(call sdc_corner,$*) \
	HANDOFF_SPEF=$(TOP_VIEWS)/linnet_txs_$(call sdc_corner,$*).spef \
	HANDOFF_MODE_SDC=$(CURDIR)/constraints/linnet_txs_$(call sdc_mode,$*).sdc \
	HANDOFF_SDC=$@ HANDOFF_SCRATCH=$(TOP_WORK)/handoff_sdc/$* \
	$(call orfs,linnet_txs) run RUN_SCRIPT=$(CURDIR)/flow/common/handoff_sdc.tcl \
		RUN_LOG_NAME_STEM=handoff_sdc_$*

# The routed netlist is also the scan netlist, because the chains are
# stitched in the database after global placement. The note says so.
# The SDCs are checked last, in plain OpenSTA with the files as delivered
# (scripts/check_handoff_sdc.sh), and a failure fails the hand-off.
handoff: lane-views top-views lane-spef top-spef handoff-sdc
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/txs_lane $(HANDOFF)/linnet_txs
	cp $(LANE_RESULTS)/6_final.gds $(HANDOFF)/txs_lane/txs_lane.gds
	cp $(LANE_RESULTS)/6_final.v $(HANDOFF)/txs_lane/txs_lane.v
	cp $(LANE_VIEWS)/txs_lane.lef $(HANDOFF)/txs_lane/
	cp $(foreach corner,$(CORNERS),$(LANE_VIEWS)/txs_lane_$(corner).lib $(LANE_VIEWS)/txs_lane_$(corner).spef) $(HANDOFF)/txs_lane/
	cp $(LANE_SDCS) $(HANDOFF)/txs_lane/
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/linnet_txs/linnet_txs.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/linnet_txs/linnet_txs.v
	cp $(TOP_VIEWS)/linnet_txs.lef $(HANDOFF)/linnet_txs/
	cp $(foreach corner,$(CORNERS),$(TOP_VIEWS)/linnet_txs_$(corner).lib $(TOP_VIEWS)/linnet_txs_$(corner).spef) $(HANDOFF)/linnet_txs/
	cp $(TOP_SDCS) $(HANDOFF)/linnet_txs/
	printf '%s\n' \
		'Linnet-TXS hand-off views' \
		'' \
		'Each folder holds one level, taken from its routed database: txs_lane is' \
		'the lane partition, which the top places three times, and linnet_txs is' \
		'the top. Corners are slow (SS), typical (TT) and fast (FF).' \
		'' \
		'  LEVEL.gds              layout' \
		'  LEVEL.lef              abstract' \
		'  LEVEL_CORNER.lib       timing model' \
		'  LEVEL_CORNER.spef      parasitics' \
		'  LEVEL.v                netlist with scan chains' \
		'  LEVEL_func_CORNER.sdc  constraints, functional mode' \
		'  LEVEL_shift_CORNER.sdc constraints, scan shift mode' \
		'' \
		'The netlist is also the scan netlist. Scan flops replace the plain flops' \
		'after synthesis and the chains are stitched after global placement, so' \
		'the routed netlist holds every chain: two in the lane, and eight at the' \
		'top from scan_in[7:0] to scan_out[7:0], six of which pass through the' \
		'lanes. No separate scan netlist is delivered.' \
		'' \
		'The ASAP7 extraction rules hold one RC model, so the three SPEF files of' \
		'a level carry the same parasitics.' \
		'' \
		'The SDC files are plain SDC and need no other file. Port budgets count' \
		'from the mean clock arrival at the registers of the level, so every input' \
		'and output delay is its budget moved by the routed clock arrival at the' \
		'register nearest that mean. The arrival differs at each corner, so there' \
		'is one SDC for each mode and corner, and the one read must match the' \
		'corner of the Liberty and SPEF. The header of each file gives its arrivals.' \
		'' \
		'OpenSTA times no register behind an ICG in shift mode with the Liberty of' \
		'the kit as delivered, because the condition (ENA) + (!ENA * SE) on the' \
		'falling arc of the gate disables its clock arc. Sign-off and the check of' \
		'these files read the kit libraries with that condition removed.' \
		>$(HANDOFF)/README
	ls -l $(HANDOFF)/*
	bash scripts/check_handoff_sdc.sh --handoff $(HANDOFF) --jobs $(NUM_CORES)

# Every level from the sources to GDS, then sign-off and the project's own
# checks. The lane's views come from its routed database.
signoff:
	$(MAKE) lane-final
	$(MAKE) lane-views LANE_VIEW_STAGE=6_final
	$(MAKE) top-route
	$(MAKE) top-eco
	$(MAKE) top-final
	$(MAKE) handoff
	bash scripts/signoff.sh
