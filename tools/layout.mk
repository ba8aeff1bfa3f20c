# LAYOUT
# OpenROAD-flow-scripts on laypnr, from the gatesyn netlist. A stage runs again only when the content of
# its inputs, or the key of the stage before it, has changed.

LAYOUT_DIR := $(BUILD)/layout
LAYOUT_WORK := $(abspath $(LAYOUT_DIR))
LAYOUT_STAMPS := $(LAYOUT_DIR)/stamps
LAYOUT_RESULTS := $(LAYOUT_DIR)/results/asap7/$(TOP)/base
LAYOUT_REPORTS := $(LAYOUT_DIR)/reports/asap7/$(TOP)/base
LAYOUT_LOGS := $(LAYOUT_DIR)/logs/asap7/$(TOP)/base
LAYOUT_NETLIST ?= $(BUILD)/synth/$(TOP).v
LAYOUT_SDC ?= $(BUILD)/synth/$(TOP).sdc
LAYOUT_THREADS := 8
PLACED_DEF := $(LAYOUT_DIR)/placed/$(TOP).def
FINAL_DIR := $(LAYOUT_DIR)/final

# The platform overwrites DONT_USE_CELLS, so it is given on the command line. SDF* is left out of the
# platform's list, so that repair can size the scan flops.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# Repair after the tree and on global routes changes only the cells of failing paths, and pads only the
# ends that miss the hold margin.
REPAIR_SETUP_ARGS := -few_cells
REPAIR_HOLD_ARGS := -hold_missed_only

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) \
    WORK_HOME=$(LAYOUT_WORK) \
    OPENROAD_EXE=$(shell command -v laypnr) \
    SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
    SDC_FILE=$(abspath $(LAYOUT_SDC)) \
    NUM_CORES=$(LAYOUT_THREADS) \
    DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
    SKIP_REPORT_METRICS=1 \
    REPAIR_SETUP_ARGS='$(REPAIR_SETUP_ARGS)' \
    REPAIR_HOLD_ARGS='$(REPAIR_HOLD_ARGS)'

FLOORPLAN_INPUTS = $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(wildcard $(BUILD)/kit/macros.mk) tools/layout.mk \
    flow/config.mk flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl flow/pin_order.tcl flow/pdn.tcl \
    flow/fastroute.tcl
GLOBAL_PLACE_INPUTS = $(LAYOUT_STAMPS)/floorplan flow/global_place_post.tcl flow/scan_stitch.tcl \
    flow/port_buffers.tcl flow/spares.tcl
PLACE_INPUTS = $(LAYOUT_STAMPS)/global_place
CTS_INPUTS = $(LAYOUT_STAMPS)/place flow/cts_pre.tcl flow/cts_post.tcl flow/scan_reorder.tcl flow/repair.tcl \
    flow/hold_repair.tcl
ROUTE_INPUTS = $(LAYOUT_STAMPS)/cts flow/global_route_post.tcl flow/global_route_repair.tcl \
    flow/global_route_check.tcl flow/hold_repair.tcl
ECO_INPUTS = $(LAYOUT_STAMPS)/route flow/eco.tcl flow/hold_repair.tcl $(wildcard constraints/*.sdc)
FINAL_INPUTS = $(LAYOUT_STAMPS)/eco flow/final_report.tcl scripts/gds_fixed_time.tcl

# run_stage NAME, INPUTS, COMMANDS
define run_stage
	@mkdir -p $(LAYOUT_STAMPS)
	@key=$$(cat $(2) | sha256sum | cut -c1-16); \
	if [ "$$key" = "$$(cat $(LAYOUT_STAMPS)/$(1) 2>/dev/null)" ]; then \
	    echo "layout: $(1) inputs unchanged"; \
	else \
	    rm -f $(LAYOUT_STAMPS)/$(1); \
	    { $(3); } && echo $$key > $(LAYOUT_STAMPS)/$(1); \
	fi
endef

.PHONY: global_place eco picture congestion-map layout-check routed-check routed-check-case check-floorplan-cases \
    check-floorplan-release-case check-global-route-case ci-flow

floorplan: $(LAYOUT_NETLIST) $(LAYOUT_SDC)
	$(call run_stage,floorplan,$(FLOORPLAN_INPUTS),$(ORFS) do-yosys do-1_synth do-floorplan)

# Signoff's early run reads the DEF after global placement, with the chains stitched.
global_place: floorplan
	$(call run_stage,global_place,$(GLOBAL_PLACE_INPUTS),\
	    $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	    && $(ORFS) 3_3_place_gp.odb.def \
	    && mkdir -p $(dir $(PLACED_DEF)) && cp $(LAYOUT_RESULTS)/3_3_place_gp.odb.def $(PLACED_DEF))

place: global_place
	$(call run_stage,place,$(PLACE_INPUTS),$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

cts: place
	$(call run_stage,cts,$(CTS_INPUTS),$(ORFS) do-cts)

route: cts
	$(call run_stage,route,$(ROUTE_INPUTS),$(ORFS) do-route)

# The ECO repairs the routed database with extracted parasitics at both corners and routes what it
# touched. Its database stands in for the fill step, which the platform leaves as a plain copy.
# On a routed design the repair must not move cells, and hold repair pads only the ends under the margin.
ECO_SETUP_ARGS := -few_cells -skip_cell_moves -skip_placing_again
ECO_HOLD_ARGS := -hold_missed_only -skip_cell_moves -skip_placing_again

eco: route
	$(call run_stage,eco,$(ECO_INPUTS),$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_SETUP_ARGS='$(ECO_SETUP_ARGS)' ECO_HOLD_ARGS='$(ECO_HOLD_ARGS)')

# The stream's time stamps are fixed, so that one database always gives the same GDS.
final: eco
	$(call run_stage,final,$(FINAL_INPUTS),\
	    cp $(LAYOUT_RESULTS)/5_4_eco.odb $(LAYOUT_RESULTS)/6_1_fill.odb \
	    && cp $(LAYOUT_RESULTS)/5_route.sdc $(LAYOUT_RESULTS)/6_1_fill.sdc \
	    && $(ORFS) do-6_final.sdc do-6_report do-gds && mkdir -p $(FINAL_DIR) \
	    && cp $(LAYOUT_RESULTS)/6_final.def $(FINAL_DIR)/$(TOP).def \
	    && tclsh scripts/gds_fixed_time.tcl $(LAYOUT_RESULTS)/6_final.gds $(FINAL_DIR)/$(TOP).gds \
	    && cp $(LAYOUT_RESULTS)/6_final.v $(FINAL_DIR)/$(TOP).v)

# PICTURE
# The routed design when there is one, else the placed one.
PICTURE_DEF = $(firstword $(wildcard $(FINAL_DIR)/$(TOP).def) $(PLACED_DEF))
PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(BUILD)/kit/lef/fakeregfile_64x64.lef

picture:
	LAYOUT_LEFS='$(PICTURE_LEFS)' LAYOUT_DEF=$(PICTURE_DEF) LAYOUT_PNG=$(abspath $(LAYOUT_DIR))/$(TOP).png \
	    QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit scripts/layout_picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }
	@echo "layout: picture in $(LAYOUT_DIR)/$(TOP).png"

# CONGESTION MAP
# One layer's routing congestion on the routed DEF, from a new global route in openroad.
MAP_LAYER ?= M6

congestion-map:
	MAP_LEFS='$(PICTURE_LEFS)' MAP_DEF=$(SIGNED_DIR)/$(TOP).def MAP_LAYER=$(MAP_LAYER) \
	    MAP_PNG=$(abspath $(LAYOUT_DIR))/congestion_$(MAP_LAYER).png QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -exit -threads 4 scripts/congestion_map.tcl > $(LAYOUT_DIR)/congestion_map.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/congestion_map.log; exit 1; }
	@grep '^congestion map' $(LAYOUT_DIR)/congestion_map.log

# CHECKS AFTER GLOBAL PLACEMENT
CHECK_LIBS = $(filter-out %FAKE.lib,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_*.lib* \
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_*.lib*)) $(BUILD)/kit/lib/fakeregfile_64x64.lib
CHECK_ENV = CHECK_LEFS='$(PICTURE_LEFS)' CHECK_LIBS='$(CHECK_LIBS)' CHECK_SDC=$(LAYOUT_SDC)

layout-check: global_place
	$(CHECK_ENV) CHECK_DEF=$(PLACED_DEF) CHECK_CONFIG=flow/config.mk CHECK_REPORT=$(LAYOUT_DIR)/check_floorplan.rpt \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(LAYOUT_DIR)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|check_floorplan)' $(LAYOUT_DIR)/check_floorplan.log; \
	    grep -c '^PASS' $(LAYOUT_DIR)/check_floorplan.log | sed 's/$$/ items passed/'; exit $$status

# The chains are cut again after the tree, so the routed layout is held to the same items but the
# utilisation and the pin channels, which its filler cells take.
ROUTED_CHECK_ITEMS := libraries layers outline memories orientation spacing pins pin_order chains port_buffers \
    scan_en constraints supplies

routed-check:
	$(CHECK_ENV) CHECK_DEF=$(SIGNED_DIR)/$(TOP).def CHECK_CONFIG=flow/config.mk CHECK_ITEMS='$(ROUTED_CHECK_ITEMS)' \
	    CHECK_REPORT=$(LAYOUT_DIR)/check_routed.rpt openroad -no_init -exit scripts/check_floorplan.tcl \
	    > $(LAYOUT_DIR)/check_routed.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|check_floorplan)' $(LAYOUT_DIR)/check_routed.log; \
	    grep -c '^PASS' $(LAYOUT_DIR)/check_routed.log | sed 's/$$/ items passed/'; \
	    grep -c '^SKIP' $(LAYOUT_DIR)/check_routed.log | sed 's/$$/ items not judged/'; exit $$status

# The routed check must still judge the chains.
routed-check-case:
	sed -f tests/cases/floorplan_spare_on_scan_en.sed $(SIGNED_DIR)/$(TOP).def > $(LAYOUT_DIR)/routed_spare_on_scan_en.def
	! $(CHECK_ENV) CHECK_DEF=$(LAYOUT_DIR)/routed_spare_on_scan_en.def CHECK_CONFIG=flow/config.mk \
	    CHECK_ITEMS='$(ROUTED_CHECK_ITEMS)' CHECK_REPORT=$(LAYOUT_DIR)/case_routed_spare_on_scan_en.rpt \
	    openroad -no_init -exit scripts/check_floorplan.tcl > /dev/null 2>&1
	grep '^FAIL chains .*spare flops off the chains, 1 of them' $(LAYOUT_DIR)/case_routed_spare_on_scan_en.rpt

# The floorplan check must fail on each bad case, on the item that the case breaks.
check-floorplan-cases: global_place
	sed -f tests/cases/floorplan_flipped_memory.sed $(PLACED_DEF) > $(LAYOUT_DIR)/flipped_memory.def
	! $(CHECK_ENV) CHECK_DEF=$(LAYOUT_DIR)/flipped_memory.def CHECK_CONFIG=flow/config.mk \
	    CHECK_REPORT=$(LAYOUT_DIR)/case_flipped_memory.rpt openroad -no_init -exit scripts/check_floorplan.tcl > /dev/null 2>&1
	grep '^FAIL orientation' $(LAYOUT_DIR)/case_flipped_memory.rpt
	! $(CHECK_ENV) CHECK_DEF=$(PLACED_DEF) CHECK_CONFIG=tests/cases/floorplan_signals_on_m9.mk \
	    CHECK_REPORT=$(LAYOUT_DIR)/case_signals_on_m9.rpt openroad -no_init -exit scripts/check_floorplan.tcl > /dev/null 2>&1
	grep '^FAIL layers' $(LAYOUT_DIR)/case_signals_on_m9.rpt
	sed -f tests/cases/floorplan_cfg_chain_on_sch_clk.sed $(LAYOUT_SDC) > $(LAYOUT_DIR)/cfg_chain_on_sch_clk.sdc
	! $(CHECK_ENV) CHECK_DEF=$(PLACED_DEF) CHECK_CONFIG=flow/config.mk CHECK_SDC=$(LAYOUT_DIR)/cfg_chain_on_sch_clk.sdc \
	    CHECK_REPORT=$(LAYOUT_DIR)/case_cfg_chain_on_sch_clk.rpt openroad -no_init -exit scripts/check_floorplan.tcl > /dev/null 2>&1
	grep '^FAIL constraints.*chain 15' $(LAYOUT_DIR)/case_cfg_chain_on_sch_clk.rpt
	sed -f tests/cases/floorplan_unbuffered_scan_port.sed $(PLACED_DEF) > $(LAYOUT_DIR)/unbuffered_scan_port.def
	! $(CHECK_ENV) CHECK_DEF=$(LAYOUT_DIR)/unbuffered_scan_port.def CHECK_CONFIG=flow/config.mk \
	    CHECK_REPORT=$(LAYOUT_DIR)/case_unbuffered_scan_port.rpt openroad -no_init -exit scripts/check_floorplan.tcl > /dev/null 2>&1
	grep '^FAIL port_buffers' $(LAYOUT_DIR)/case_unbuffered_scan_port.rpt
	sed -f tests/cases/floorplan_swapped_request_pins.sed $(PLACED_DEF) > $(LAYOUT_DIR)/swapped_request_pins.def
	! $(CHECK_ENV) CHECK_DEF=$(LAYOUT_DIR)/swapped_request_pins.def CHECK_CONFIG=flow/config.mk \
	    CHECK_REPORT=$(LAYOUT_DIR)/case_swapped_request_pins.rpt openroad -no_init -exit scripts/check_floorplan.tcl > /dev/null 2>&1
	grep '^FAIL pin_order' $(LAYOUT_DIR)/case_swapped_request_pins.rpt
	sed -f tests/cases/floorplan_spare_on_scan_en.sed $(PLACED_DEF) > $(LAYOUT_DIR)/spare_on_scan_en.def
	! $(CHECK_ENV) CHECK_DEF=$(LAYOUT_DIR)/spare_on_scan_en.def CHECK_CONFIG=flow/config.mk \
	    CHECK_REPORT=$(LAYOUT_DIR)/case_spare_on_scan_en.rpt openroad -no_init -exit scripts/check_floorplan.tcl > /dev/null 2>&1
	grep '^FAIL chains .*spare flops off the chains, 1 of them' $(LAYOUT_DIR)/case_spare_on_scan_en.rpt
	sed -f tests/cases/floorplan_channel_without_tap.sed $(PLACED_DEF) > $(LAYOUT_DIR)/channel_without_tap.def
	! $(CHECK_ENV) CHECK_DEF=$(LAYOUT_DIR)/channel_without_tap.def CHECK_CONFIG=flow/config.mk \
	    CHECK_REPORT=$(LAYOUT_DIR)/case_channel_without_tap.rpt openroad -no_init -exit scripts/check_floorplan.tcl > /dev/null 2>&1
	grep '^FAIL spacing .*channel, [0-9]* row segments, 1 without a tap: y 1.08' $(LAYOUT_DIR)/case_channel_without_tap.rpt

# Release 2.0.1's placed layout must fail the check on its outline, whose die exceeds release 3.0's limit,
# and on its utilisation. It is read with its own settings and constraints.
RELEASE_CASE_SOURCE := $(BUILD)/release-2.0.1/source

check-floorplan-release-case: release-2.0.1
	@mkdir -p $(LAYOUT_DIR)
	! $(CHECK_ENV) CHECK_DEF=$(RELEASE_CASE_SOURCE)/build/layout/placed/$(TOP).def \
	    CHECK_CONFIG=$(RELEASE_CASE_SOURCE)/flow/config.mk CHECK_SDC=$(RELEASE_CASE_SOURCE)/build/synth/$(TOP).sdc \
	    CHECK_REPORT=$(LAYOUT_DIR)/case_release_2.0.1.rpt openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl \
	    > $(LAYOUT_DIR)/case_release_2.0.1.log 2>&1
	grep '^FAIL outline .*um2, at most 15000' $(LAYOUT_DIR)/case_release_2.0.1.rpt
	grep '^FAIL utilisation' $(LAYOUT_DIR)/case_release_2.0.1.rpt

# The overflow check after global routing must stop on a route with M6 cut to a tenth of its tracks.
check-global-route-case: route
	! $(ORFS) run RUN_SCRIPT=$(abspath tests/cases/global_route_crowded.tcl) RUN_LOG_NAME_STEM=case_global_route_crowded \
	    > $(LAYOUT_DIR)/case_global_route_crowded.log 2>&1
	grep '^Error: .*gcell edges over capacity after repair' $(LAYOUT_DIR)/case_global_route_crowded.log

ci-flow: layout-check

# PLACED TIMING
# Setup at SS in func after detailed placement, before the tree and timing repair, read by the router's timer.
placed-timing: place
	TIMING_DB=$(LAYOUT_RESULTS)/3_place.odb TIMING_LIBS='$(CHECK_LIBS)' TIMING_SDC=constraints/$(TOP)_func.sdc \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TIMING_REPORT=$(LAYOUT_DIR)/placed_timing.rpt \
	    TIMING_PATHS=$(LAYOUT_DIR)/placed_paths.rpt laypnr -no_init -exit scripts/placed_timing.tcl \
	    > $(LAYOUT_DIR)/placed_timing.log 2>&1; status=$$?; grep '^placed timing' $(LAYOUT_DIR)/placed_timing.log; \
	    [ $$status = 0 ] || tail -5 $(LAYOUT_DIR)/placed_timing.log; exit $$status

cts-timing: cts
	TIMING_DB=$(LAYOUT_RESULTS)/4_cts.odb TIMING_TREE=1 TIMING_LIBS='$(CHECK_LIBS)' TIMING_SDC=constraints/$(TOP)_func.sdc \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TIMING_REPORT=$(LAYOUT_DIR)/cts_timing.rpt \
	    TIMING_PATHS=$(LAYOUT_DIR)/cts_paths.rpt laypnr -no_init -exit scripts/placed_timing.tcl \
	    > $(LAYOUT_DIR)/cts_timing.log 2>&1; status=$$?; grep '^placed timing' $(LAYOUT_DIR)/cts_timing.log; \
	    [ $$status = 0 ] || tail -5 $(LAYOUT_DIR)/cts_timing.log; exit $$status

# The database after the tree and its repair, as DEF for the open tools.
CTS_DEF := $(LAYOUT_DIR)/cts/$(TOP).def

cts-def: cts
	$(ORFS) 4_cts.odb.def > /dev/null && mkdir -p $(dir $(CTS_DEF)) && cp $(LAYOUT_RESULTS)/4_cts.odb.def $(CTS_DEF)
