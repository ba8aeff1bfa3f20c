# HAND-OFF VIEWS
# laypnr reads its own final database. Each corner's timing model is written in a session of its own,
# because with several corners loaded the fast model took the slow clock-to-output.

VIEWS_DIR := $(BUILD)/views
VIEWS_DB := $(LAYOUT_RESULTS)/6_final.odb
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift capture
VIEWS_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEWS_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS_THREADS := 4

# The committed pin order is an input of the floorplan.
FLOORPLAN_INPUTS += flow/pin_order.tcl

# The corner's LVT and SLVT libraries and the memory (typical only), for CORNER in SS, TT or FF.
views_libs = $(filter-out %FAKE.lib,$(wildcard $(VIEWS_LIB_DIR)/asap7sc7p5t_*_LVT_$(1)_nldm_*.lib* \
    $(VIEWS_LIB_DIR)/asap7sc7p5t_*_SLVT_$(1)_nldm_*.lib*)) $(SYNTH_MACRO_LIB)

VIEWS_SESSION = VIEW_DB=$(VIEWS_DB) VIEW_OUT=$(VIEWS_DIR) VIEW_TOP=$(TOP) \
    laypnr -no_init -no_splash -exit -threads $(VIEWS_THREADS) scripts/write_views.tcl

.PHONY: views views-case

# Reads whatever layout has written last, and never starts the flow itself.
views:
	test -r $(VIEWS_DB) && test -r $(FINAL_DIR)/$(TOP).gds && test -r $(FINAL_DIR)/$(TOP).v \
	    || { echo "views: no final layout under $(LAYOUT_DIR)"; exit 1; }
	test -r $(LAYOUT_RESULTS)/$(TOP).pins.tcl || { echo "views: the flow wrote no pin placement"; exit 1; }
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/logs
	cp $(FINAL_DIR)/$(TOP).gds $(FINAL_DIR)/$(TOP).v $(LAYOUT_RESULTS)/$(TOP).pins.tcl $(VIEWS_DIR)/
	VIEW_STEP=abstract $(VIEWS_SESSION) > $(VIEWS_DIR)/logs/abstract.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/logs/abstract.log; exit 1; }
	grep '^write_views' $(VIEWS_DIR)/logs/abstract.log
	grep -v '^\s*set_driving_cell' constraints/$(TOP)_func.sdc > $(VIEWS_DIR)/logs/model.sdc
	for corner in $(VIEWS_CORNERS); do \
	    case $$corner in \
	    SS) libs='$(call views_libs,SS)' ;; \
	    TT) libs='$(call views_libs,TT)' ;; \
	    FF) libs='$(call views_libs,FF)' ;; \
	    esac; \
	    VIEW_STEP=corner VIEW_NAME=$$corner VIEW_LIBS="$$libs" VIEW_SDC=$(VIEWS_DIR)/logs/model.sdc \
	    VIEW_RULES=$(VIEWS_RULES) $(VIEWS_SESSION) > $(VIEWS_DIR)/logs/$$corner.log 2>&1 \
	        || { tail -20 $(VIEWS_DIR)/logs/$$corner.log; exit 1; }; \
	    grep '^write_views' $(VIEWS_DIR)/logs/$$corner.log; \
	done
	for mode in $(VIEWS_MODES); do \
	    VIEW_STEP=mode VIEW_NAME=$$mode VIEW_LIBS='$(call views_libs,SS)' VIEW_SDC=constraints/$(TOP)_$$mode.sdc \
	    VIEW_SPEF=$(VIEWS_DIR)/$(TOP)_SS.spef $(VIEWS_SESSION) > $(VIEWS_DIR)/logs/$$mode.log 2>&1 \
	        || { tail -20 $(VIEWS_DIR)/logs/$$mode.log; exit 1; }; \
	    VIEW_STEP=reread VIEW_NAME=$$mode VIEW_LIBS='$(call views_libs,SS)' VIEW_SDC=$(VIEWS_DIR)/$(TOP)_$$mode.sdc \
	    VIEW_SPEF=$(VIEWS_DIR)/$(TOP)_SS.spef $(VIEWS_SESSION) > $(VIEWS_DIR)/logs/$$mode-reread.log 2>&1 \
	        || { tail -20 $(VIEWS_DIR)/logs/$$mode-reread.log; exit 1; }; \
	    grep '^write_views' $(VIEWS_DIR)/logs/$$mode-reread.log; \
	done
	cd $(VIEWS_DIR) && for view in $(TOP).gds $(TOP).v $(TOP).lef $(TOP).pin_order.txt $(TOP).pins.tcl \
	    $(foreach corner,$(VIEWS_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef) \
	    $(foreach mode,$(VIEWS_MODES),$(TOP)_$(mode).sdc); do \
	    test -s $$view || { echo "views: $$view is missing or empty"; exit 1; }; \
	done
	@echo "views: written to $(VIEWS_DIR)"

# The timing model must refuse an SDC that still sets a driving cell.
views-case:
	mkdir -p $(BUILD)/views-case
	! VIEW_STEP=corner VIEW_NAME=SS VIEW_LIBS='$(call views_libs,SS)' VIEW_SDC=tests/cases/views_driving_cell.sdc \
	    VIEW_RULES=$(VIEWS_RULES) VIEW_DB=$(VIEWS_DB) VIEW_OUT=$(BUILD)/views-case VIEW_TOP=$(TOP) \
	    laypnr -no_init -no_splash -exit -threads $(VIEWS_THREADS) scripts/write_views.tcl \
	    > $(BUILD)/views-case/driving_cell.log 2>&1
	grep 'sets a driving cell' $(BUILD)/views-case/driving_cell.log
