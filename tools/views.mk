# HAND-OFF VIEWS
# laypnr reads the signed-off layout's database and times the views. Each corner's timing model is written in a
# session of its own, because with several corners loaded the fast model took the slow clock-to-output.
# The abstract is checked in openroad, beside the kit's technology LEF.
# The hand-off SDCs are compared with the source constraints one corner a session, as sign-off reads them, in
# openroad with the cell and memory LEFs, so that the helper leaves the memories out of the mean as at sign-off. laypnr gives a -reference_pin output delay credit for the clock path that the
# pin shares with the launching register, which OpenSTA does not, so its slack moved by up to 10 ps with the
# register that the helper chose. Every session reads the sequential Liberty copies whose clock gates pass the
# rising edge with scan_en at 1 (GATE_LIBS), and counts the registers clocked in each mode beside the clock
# sinks of sign-off's run in SIGNOFF_TIMING, where there is one. The source sessions run first and record the
# reference of each corner with the arrivals of every register, from which the hand-off reference is chosen.

VIEWS_DIR := $(BUILD)/views
VIEWS_DB = $(SIGNED_RESULTS)/6_final.odb
VIEWS_DEF = $(SIGNED_DIR)/$(TOP).def
VIEWS_CORNERS := SS TT FF
VIEWS_CHECK_CORNERS := SS TT FF
VIEWS_MODES := func shift capture
VIEWS_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
VIEWS_CELL_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(BUILD)/kit/lef/fakeregfile_64x64.lef
VIEWS_THREADS := 4
VIEWS_SLACK_TOLERANCE := 1.0
VIEWS_ARC_TOLERANCE := 2.0
VIEWS_COMMIT = $(shell git rev-parse --short HEAD)

views_libs = $(call timing_libs,$(1))
SIGNOFF_TIMING := $(BUILD)/signoff/$(TOP)/timing

VIEWS_LAYPNR = laypnr -no_init -no_splash -exit -threads $(VIEWS_THREADS) scripts/write_views.tcl
VIEWS_OPENROAD = openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS) scripts/write_views.tcl
VIEWS_STA = sta -no_init -no_splash -exit -threads $(VIEWS_THREADS) scripts/write_views.tcl
VIEWS_ENV = VIEW_OUT=$(VIEWS_DIR) VIEW_TOP=$(TOP) VIEW_COMMIT=$(VIEWS_COMMIT)
VIEWS_NETLIST_ENV = VIEW_NETLIST=$(VIEWS_DIR)/$(TOP).v

# views_run LOG, SETTINGS, TOOL: one session with its log, and the script's own lines from it.
define views_run
$(VIEWS_ENV) $(2) $(3) > $(VIEWS_DIR)/logs/$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/$(1).log; exit 1; }
@grep '^write_views' $(VIEWS_DIR)/logs/$(1).log

endef

# views_slack MODE, KIND: the source constraints with their helper, or the hand-off SDC alone, at every
# checked corner, the corners' sessions side by side.
views_sdc = $(if $(filter source,$(3)),VIEW_HELPER=1 VIEW_SDC=constraints/$(TOP)_$(1).sdc,VIEW_SDC=$(VIEWS_DIR)/$(TOP)_$(1)_$(2).sdc)
views_slack_log = $(VIEWS_DIR)/logs/slack_$(1)_$(2)_$(3).log
define views_slack_job
{ $(VIEWS_ENV) VIEW_STEP=slack VIEW_NAME=$(1)_$(2)_$(3) $(call views_sdc,$(1),$(2),$(3)) VIEW_LIBS='$(call views_libs,$(2))' \
    VIEW_SPEF=$(VIEWS_DIR)/$(TOP)_$(2).spef $(VIEWS_NETLIST_ENV) VIEW_LEFS='$(VIEWS_TECH_LEF) $(VIEWS_CELL_LEFS)' \
    $(VIEWS_OPENROAD) > $(call views_slack_log,$(1),$(2),$(3)) 2>&1 || { tail -20 $(call views_slack_log,$(1),$(2),$(3)); exit 1; }; } &
endef
define views_slack
pids=; $(foreach corner,$(VIEWS_CHECK_CORNERS),$(call views_slack_job,$(1),$(corner),$(2)) pids="$$pids $$!";) \
    status=0; for pid in $$pids; do wait $$pid || status=1; done; [ $$status = 0 ]
@grep -h '^write_views' $(foreach corner,$(VIEWS_CHECK_CORNERS),$(call views_slack_log,$(1),$(corner),$(2)))

endef

# views_arcs CORNER: the routed block's port timing, then the model's in a wrapper.
define views_arcs
$(call views_run,arcs_$(1)_routed,VIEW_STEP=arcs VIEW_KIND=routed VIEW_NAME=$(1) VIEW_SDC=$(VIEWS_DIR)/logs/model_$(1).sdc \
    VIEW_LIBS='$(call views_libs,$(1))' VIEW_SPEF=$(VIEWS_DIR)/$(TOP)_$(1).spef $(VIEWS_NETLIST_ENV) VIEW_MEMORY=$(SYNTH_MACROS),$(VIEWS_LAYPNR))
$(call views_run,arcs_$(1)_model,VIEW_STEP=arcs VIEW_KIND=model VIEW_NAME=$(1) VIEW_SDC=$(VIEWS_DIR)/logs/model_$(1).sdc \
    VIEW_LIBS='$(call views_libs,$(1))' VIEW_MODEL=$(VIEWS_DIR)/$(TOP)_$(1).lib VIEW_PINS=$(VIEWS_DIR)/$(TOP).pin_order.txt,$(VIEWS_LAYPNR))
endef

.PHONY: views views-case pin-table port-settle

# Reads whatever layout has written last, and never starts the flow itself.
views: $(GATE_LIBS)
	test -r $(VIEWS_DB) && test -r $(SIGNED_DIR)/$(TOP).gds && test -r $(SIGNED_DIR)/$(TOP).v && test -r $(VIEWS_DEF) \
	    || { echo "views: no final layout in $(SIGNED_DIR)"; exit 1; }
	test -r $(SIGNED_RESULTS)/$(TOP).pins.tcl || { echo "views: the flow wrote no pin placement"; exit 1; }
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/logs
	cp $(SIGNED_DIR)/$(TOP).gds $(SIGNED_DIR)/$(TOP).v $(SIGNED_RESULTS)/$(TOP).pins.tcl $(VIEWS_DIR)/
	$(call views_run,abstract,VIEW_STEP=abstract VIEW_DB=$(VIEWS_DB),$(VIEWS_LAYPNR))
	$(call views_run,lef,VIEW_STEP=lef VIEW_TECH_LEF=$(VIEWS_TECH_LEF) VIEW_CELL_LEFS='$(VIEWS_CELL_LEFS)' \
	    VIEW_DEF=$(VIEWS_DEF) VIEW_PIN_ORDER=flow/pin_order.tcl,$(VIEWS_OPENROAD))
	$(foreach corner,$(VIEWS_CORNERS),$(call views_run,extract_$(corner),VIEW_STEP=extract VIEW_NAME=$(corner) \
	    VIEW_DB=$(VIEWS_DB) VIEW_RULES=$(VIEWS_RULES),$(VIEWS_LAYPNR)))
	$(foreach mode,$(VIEWS_MODES),$(call views_slack,$(mode),source))
	$(foreach mode,$(VIEWS_MODES),$(call views_run,reference_$(mode),VIEW_STEP=reference VIEW_NAME=$(mode) \
	    VIEW_SDC=constraints/$(TOP)_$(mode).sdc VIEW_CORNERS='$(VIEWS_CHECK_CORNERS)',tclsh scripts/write_views.tcl))
	$(foreach corner,$(VIEWS_CORNERS),grep -v '^\s*set_driving_cell' $(VIEWS_DIR)/$(TOP)_func_$(corner).sdc \
	    > $(VIEWS_DIR)/logs/model_$(corner).sdc;)
	$(foreach corner,$(VIEWS_CORNERS),$(call views_run,model_$(corner),VIEW_STEP=model VIEW_NAME=$(corner) \
	    VIEW_DB=$(VIEWS_DB) VIEW_LIBS='$(call views_libs,$(corner))' VIEW_SDC=$(VIEWS_DIR)/logs/model_$(corner).sdc \
	    VIEW_SPEF=$(VIEWS_DIR)/$(TOP)_$(corner).spef,$(VIEWS_LAYPNR)))
	$(foreach mode,$(VIEWS_MODES),$(call views_slack,$(mode),handoff))
	$(VIEWS_ENV) VIEW_STEP=summary VIEW_MODES='$(VIEWS_MODES)' VIEW_CHECK_CORNERS='$(VIEWS_CHECK_CORNERS)' \
	    VIEW_TOLERANCE=$(VIEWS_SLACK_TOLERANCE) VIEW_SIGNOFF=$(SIGNOFF_TIMING) tclsh scripts/write_views.tcl
	$(foreach corner,$(VIEWS_CORNERS),$(call views_arcs,$(corner)))
	$(VIEWS_ENV) VIEW_STEP=arcs_summary VIEW_CORNERS='$(VIEWS_CORNERS)' VIEW_TOLERANCE=$(VIEWS_ARC_TOLERANCE) \
	    tclsh scripts/write_views.tcl
	cd $(VIEWS_DIR) && for view in $(TOP).gds $(TOP).v $(TOP).lef $(TOP).pin_order.txt $(TOP).pins.tcl \
	    $(foreach corner,$(VIEWS_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef) \
	    $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(TOP)_$(mode)_$(corner).sdc)); do \
	    test -s $$view || { echo "views: $$view is missing or empty"; exit 1; }; \
	done
	@echo "views: written to $(VIEWS_DIR) from commit $(VIEWS_COMMIT)"

# Each check of the views must fail on its bad case: a model SDC that sets a driving cell, an abstract
# with a pin on the wrong layer, a hand-off SDC whose budgets count from the clock port, shift timed with
# the kit's Liberty as installed (source and hand-off SDC), a helper that picks a spare flop (failing without the constraints'
# guard, passing with it), and the slow model handed over as the fast one.
KIT_SS_LIBS = $(filter-out %FAKE.lib,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_*.lib* \
    $(KIT_LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*)) $(SYNTH_MACRO_LIB)
VIEWS_CASE_DIR := $(BUILD)/views-case
VIEWS_CASE_ENV = VIEW_OUT=$(VIEWS_CASE_DIR) VIEW_TOP=$(TOP) VIEW_COMMIT=$(VIEWS_COMMIT)

views-case: $(GATE_LIBS)
	test -r $(VIEWS_DIR)/$(TOP).lef || { echo "views-case: run make views first"; exit 1; }
	rm -rf $(VIEWS_CASE_DIR)
	mkdir -p $(VIEWS_CASE_DIR)/logs
	! $(VIEWS_CASE_ENV) VIEW_STEP=model VIEW_NAME=SS VIEW_LIBS='$(call views_libs,SS)' \
	    VIEW_SDC=tests/cases/views_driving_cell.sdc VIEW_DB=$(VIEWS_DB) VIEW_SPEF=$(VIEWS_DIR)/$(TOP)_SS.spef \
	    $(VIEWS_LAYPNR) > $(VIEWS_CASE_DIR)/driving_cell.log 2>&1
	grep 'sets a driving cell' $(VIEWS_CASE_DIR)/driving_cell.log
	sed -f tests/cases/views_lef_pin_layer.sed $(VIEWS_DIR)/$(TOP).lef > $(VIEWS_CASE_DIR)/$(TOP).lef
	! $(VIEWS_CASE_ENV) VIEW_STEP=lef VIEW_TECH_LEF=$(VIEWS_TECH_LEF) VIEW_CELL_LEFS='$(VIEWS_CELL_LEFS)' \
	    VIEW_DEF=$(VIEWS_DEF) VIEW_PIN_ORDER=flow/pin_order.tcl $(VIEWS_OPENROAD) > $(VIEWS_CASE_DIR)/lef.log 2>&1
	grep 'the abstract differs from the routed DEF' $(VIEWS_CASE_DIR)/lef.log
	sed -f tests/cases/views_sdc_from_clock_port.sed $(VIEWS_DIR)/$(TOP)_func_SS.sdc > $(VIEWS_CASE_DIR)/$(TOP)_func_SS.sdc
	$(VIEWS_CASE_ENV) VIEW_STEP=slack VIEW_NAME=func_SS_handoff VIEW_SDC=$(VIEWS_CASE_DIR)/$(TOP)_func_SS.sdc \
	    VIEW_LIBS='$(call views_libs,SS)' VIEW_SPEF=$(VIEWS_DIR)/$(TOP)_SS.spef $(VIEWS_NETLIST_ENV) \
	    VIEW_LEFS='$(VIEWS_TECH_LEF) $(VIEWS_CELL_LEFS)' $(VIEWS_OPENROAD) > $(VIEWS_CASE_DIR)/slack.log 2>&1
	cp $(VIEWS_DIR)/logs/slack_func_SS_source.txt $(VIEWS_DIR)/logs/clocked_func_SS_source.txt $(VIEWS_CASE_DIR)/logs/
	! $(VIEWS_CASE_ENV) VIEW_STEP=summary VIEW_MODES=func VIEW_CHECK_CORNERS=SS VIEW_TOLERANCE=$(VIEWS_SLACK_TOLERANCE) \
	    tclsh scripts/write_views.tcl > $(VIEWS_CASE_DIR)/summary.log 2>&1
	grep 'differ from the source' $(VIEWS_CASE_DIR)/summary.log
	! $(VIEWS_CASE_ENV) VIEW_STEP=slack VIEW_NAME=shift_SS_kit VIEW_HELPER=1 VIEW_SDC=constraints/$(TOP)_shift.sdc \
	    VIEW_LIBS='$(KIT_SS_LIBS)' VIEW_SPEF=$(VIEWS_DIR)/$(TOP)_SS.spef $(VIEWS_NETLIST_ENV) \
	    VIEW_LEFS='$(VIEWS_TECH_LEF) $(VIEWS_CELL_LEFS)' $(VIEWS_OPENROAD) > $(VIEWS_CASE_DIR)/kit_liberty.log 2>&1
	grep 'see no rising clock edge in shift_SS_kit' $(VIEWS_CASE_DIR)/kit_liberty.log
	! $(VIEWS_CASE_ENV) VIEW_STEP=slack VIEW_NAME=shift_SS_handoff_kit VIEW_SDC=$(VIEWS_DIR)/$(TOP)_shift_SS.sdc \
	    VIEW_LIBS='$(KIT_SS_LIBS)' VIEW_SPEF=$(VIEWS_DIR)/$(TOP)_SS.spef $(VIEWS_NETLIST_ENV) \
	    VIEW_LEFS='$(VIEWS_TECH_LEF) $(VIEWS_CELL_LEFS)' $(VIEWS_OPENROAD) > $(VIEWS_CASE_DIR)/handoff_kit_liberty.log 2>&1
	grep 'see no rising clock edge in shift_SS_handoff_kit' $(VIEWS_CASE_DIR)/handoff_kit_liberty.log
	! $(VIEWS_CASE_ENV) VIEW_STEP=slack VIEW_NAME=shift_SS_spare VIEW_HELPER=1 VIEW_SPARE_CASE=unguarded \
	    VIEW_SDC=constraints/$(TOP)_shift.sdc VIEW_LIBS='$(call views_libs,SS)' VIEW_SPEF=$(VIEWS_DIR)/$(TOP)_SS.spef \
	    $(VIEWS_NETLIST_ENV) VIEW_LEFS='$(VIEWS_TECH_LEF) $(VIEWS_CELL_LEFS)' $(VIEWS_OPENROAD) \
	    > $(VIEWS_CASE_DIR)/spare_unguarded.log 2>&1
	grep 'port budgets from a spare flop' $(VIEWS_CASE_DIR)/spare_unguarded.log
	$(VIEWS_CASE_ENV) VIEW_STEP=slack VIEW_NAME=shift_SS_spare VIEW_HELPER=1 VIEW_SPARE_CASE=guarded \
	    VIEW_SDC=constraints/$(TOP)_shift.sdc VIEW_LIBS='$(call views_libs,SS)' VIEW_SPEF=$(VIEWS_DIR)/$(TOP)_SS.spef \
	    $(VIEWS_NETLIST_ENV) VIEW_LEFS='$(VIEWS_TECH_LEF) $(VIEWS_CELL_LEFS)' $(VIEWS_OPENROAD) \
	    > $(VIEWS_CASE_DIR)/spare_guarded.log 2>&1
	grep 'source reference' $(VIEWS_CASE_DIR)/spare_guarded.log
	sed -f tests/cases/views_model_slow_as_fast.sed $(VIEWS_DIR)/$(TOP)_SS.lib > $(VIEWS_CASE_DIR)/$(TOP)_FF.lib
	$(VIEWS_CASE_ENV) VIEW_STEP=arcs VIEW_KIND=model VIEW_NAME=FF VIEW_SDC=$(VIEWS_DIR)/logs/model_FF.sdc \
	    VIEW_LIBS='$(call views_libs,FF)' VIEW_MODEL=$(VIEWS_CASE_DIR)/$(TOP)_FF.lib VIEW_PINS=$(VIEWS_DIR)/$(TOP).pin_order.txt \
	    $(VIEWS_LAYPNR) > $(VIEWS_CASE_DIR)/arcs.log 2>&1
	cp $(VIEWS_DIR)/logs/arcs_FF_routed.txt $(VIEWS_DIR)/logs/insertion_FF.txt $(VIEWS_CASE_DIR)/logs/
	! $(VIEWS_CASE_ENV) VIEW_STEP=arcs_summary VIEW_CORNERS=FF VIEW_TOLERANCE=$(VIEWS_ARC_TOLERANCE) \
	    tclsh scripts/write_views.tcl > $(VIEWS_CASE_DIR)/arcs_summary.log 2>&1
	grep 'differ from the routed block' $(VIEWS_CASE_DIR)/arcs_summary.log

# The latest change of each output group at SS, on the routed netlist with the views' parasitics.
port-settle: $(GATE_LIBS)
	test -r $(VIEWS_DIR)/$(TOP)_SS.spef || { echo "port-settle: run make views first"; exit 1; }
	SETTLE_LIBS='$(call views_libs,SS)' SETTLE_NETLIST=$(VIEWS_DIR)/$(TOP).v SETTLE_SPEF=$(VIEWS_DIR)/$(TOP)_SS.spef \
	    SETTLE_SDC=$(VIEWS_DIR)/logs/model_SS.sdc $(subst scripts/write_views.tcl,scripts/port_settle.tcl,$(VIEWS_LAYPNR)) \
	    > $(VIEWS_DIR)/logs/port_settle.log 2>&1; status=$$?; grep '^port settle' $(VIEWS_DIR)/logs/port_settle.log; exit $$status

# The pin tables of the integration notes, from the routed DEF of the run named by RUN.
pin-table:
	test -n "$(RUN)" || { echo "pin-table: name the layout run, as RUN=layout-07"; exit 1; }
	PIN_DEF=$(VIEWS_DEF) PIN_RUN=$(RUN) PIN_DOC=doc/integration.rst tclsh scripts/pin_table.tcl
