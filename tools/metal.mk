# METAL PATCH
# Release 1.2.1 is release 1.2's base layers with a metal patch. Release 1.2 is built from its commit into
# build/ when its database is absent. laypnr maps the patch onto the spare cells of release 1.2's routed
# database, routes the changed nets in a scratch session that holds every other net, and the spliced DEF
# goes through the flow's final report and stream.

METAL_BASE_COMMIT := e0ab76e
METAL_BASE_DIR := $(BUILD)/release-1.2
METAL_BASE_BUILD := $(METAL_BASE_DIR)/source/build
METAL_BASE_RESULTS := $(METAL_BASE_BUILD)/layout/results/asap7/$(TOP)/base
METAL_START_DB := $(METAL_BASE_RESULTS)/6_final.odb
METAL_START_DEF := $(METAL_BASE_BUILD)/layout/final/$(TOP).def
METAL_BASE_PLACED_DEF := $(METAL_BASE_BUILD)/layout/placed/$(TOP).def
METAL_BASE_SUMS := flow/metal/release-1.2.sha256

METAL_PATCH := flow/metal/id_register.patch
METAL_SPARES := flow/metal/id_register.spares
METAL_LAYERS := M2 M3
# The masks that the patch may change: its routing layers and the cut layer below each. The stream of
# the result is compared with release 1.2's on every layer.
METAL_MASKS := V1 M2 V2 M3
METAL_LAYER_PROPERTIES := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
METAL_PYTHON ?= $(or $(PYTHON_EXE),python3)
METAL_THREADS := 8
METAL_DIR := $(BUILD)/metal
METAL_WORK := $(abspath $(METAL_DIR))/flow
METAL_RESULTS := $(METAL_DIR)/flow/results/asap7/$(TOP)/base
METAL_FINAL_DIR := $(METAL_DIR)/final
METAL_STAMP := $(METAL_DIR)/stamp
METAL_INPUTS = $(METAL_START_DEF) $(METAL_PATCH) $(METAL_SPARES) tools/metal.mk flow/metal_patch.tcl \
    flow/metal_route.tcl flow/metal_splice.tcl flow/metal_final.tcl flow/config.mk flow/final_report.tcl \
    scripts/gds_fixed_time.tcl scripts/mask_diff.py

METAL_LAYPNR = laypnr -no_init -no_splash -exit -threads $(METAL_THREADS)
METAL_ORFS = $(subst WORK_HOME=$(LAYOUT_WORK),WORK_HOME=$(METAL_WORK),$(ORFS))

.PHONY: base-1.2 metal metal-case

# Release 1.2 from its commit, unless it is built already, and in either case the same DEF, GDS and
# netlist as the release run's, byte for byte. The build runs without this make's variables, also those
# given on its command line, which would reach the other Makefile through the environment.
base-1.2:
	@if test -r $(METAL_START_DB) && test -r $(METAL_START_DEF); then \
	    echo "metal: release 1.2 is built in $(METAL_BASE_DIR)"; \
	else \
	    rm -rf $(METAL_BASE_DIR) && mkdir -p $(METAL_BASE_DIR)/source || exit 1; \
	    git archive $(METAL_BASE_COMMIT) | tar -x -C $(METAL_BASE_DIR)/source || exit 1; \
	    echo "metal: building release 1.2 from $(METAL_BASE_COMMIT) in $(METAL_BASE_DIR)"; \
	    unset $$(sed -n 's/^\([A-Z_][A-Z0-9_]*\) *[?:]*=.*/\1/p' $(METAL_BASE_DIR)/source/Makefile \
	        $(METAL_BASE_DIR)/source/tools/*.mk | sort -u); \
	    MAKEFLAGS= MAKEOVERRIDES= $(MAKE) -C $(METAL_BASE_DIR)/source kit synth final > $(METAL_BASE_DIR)/build.log 2>&1 \
	    || { tail -20 $(METAL_BASE_DIR)/build.log; exit 1; }; \
	fi
	@grep -v '^#' $(METAL_BASE_SUMS) > $(METAL_BASE_DIR)/expected.sha256
	@cd $(METAL_BASE_BUILD)/layout/final && sha256sum -c $(abspath $(METAL_BASE_DIR))/expected.sha256 \
	    || { echo "metal: the build in $(METAL_BASE_DIR) is not release 1.2; remove it to build again"; exit 1; }

# The patch, its route, the splice and the final report, again whenever the content of an input changes.
metal: base-1.2 kit
	@mkdir -p $(METAL_DIR)
	@key=$$(cat $(METAL_INPUTS) | sha256sum | cut -c1-16); \
	if [ "$$key" = "$$(cat $(METAL_STAMP) 2>/dev/null)" ]; then echo "metal: inputs unchanged"; exit 0; fi; \
	rm -rf $(METAL_DIR)/patch $(METAL_DIR)/route $(METAL_DIR)/flow $(METAL_FINAL_DIR) $(METAL_STAMP) \
	&& mkdir -p $(METAL_DIR)/patch $(METAL_DIR)/route $(METAL_RESULTS) $(METAL_FINAL_DIR) \
	&& METAL_DB=$(METAL_START_DB) METAL_PATCH=$(METAL_PATCH) METAL_SPARES=$(METAL_SPARES) METAL_OUT=$(METAL_DIR)/patch \
	    $(METAL_LAYPNR) flow/metal_patch.tcl > $(METAL_DIR)/patch/patch.log 2>&1 \
	    || { tail -20 $(METAL_DIR)/patch/patch.log; exit 1; }; \
	grep '^metal patch' $(METAL_DIR)/patch/patch.log; \
	METAL_LEFS='$(PICTURE_LEFS)' METAL_DEF=$(METAL_DIR)/patch/patched.def METAL_NETS=$(METAL_DIR)/patch/nets.txt \
	    METAL_LAYERS='$(METAL_LAYERS)' METAL_OUT=$(METAL_DIR)/route METAL_THREADS=$(METAL_THREADS) \
	    $(METAL_LAYPNR) flow/metal_route.tcl > $(METAL_DIR)/route/route.log 2>&1 \
	    || { tail -20 $(METAL_DIR)/route/route.log; exit 1; }; \
	grep -E '^metal route|DRT-0199' $(METAL_DIR)/route/route.log | tail -8; \
	violations=$$(grep 'DRT-0199' $(METAL_DIR)/route/route.log | tail -1 | sed 's/.*= *//; s/\.$$//'); \
	[ "$$violations" = 0 ] || { echo "metal: the patch's route ends with '$$violations' violations"; exit 1; }; \
	tclsh flow/metal_splice.tcl $(METAL_START_DEF) $(METAL_DIR)/patch/patched.def $(METAL_DIR)/route/routed.def \
	    $(METAL_DIR)/patch/nets.txt $(METAL_DIR)/route/spliced.def || exit 1; \
	METAL_LEFS='$(PICTURE_LEFS)' METAL_DEF=$(METAL_DIR)/route/spliced.def METAL_KEEP=$(METAL_DIR)/patch/dont_touch.txt \
	    METAL_DB=$(METAL_RESULTS)/6_1_fill.odb $(METAL_LAYPNR) flow/metal_final.tcl > $(METAL_DIR)/route/final.log 2>&1 \
	    || { tail -20 $(METAL_DIR)/route/final.log; exit 1; }; \
	grep '^metal final' $(METAL_DIR)/route/final.log; \
	cp $(METAL_BASE_RESULTS)/5_route.sdc $(METAL_BASE_RESULTS)/6_1_fill.sdc $(METAL_BASE_RESULTS)/$(TOP).pins.tcl \
	    $(METAL_RESULTS)/ \
	&& $(METAL_ORFS) do-6_final.sdc do-6_report do-gds > $(METAL_DIR)/final_report.log 2>&1 \
	    || { tail -20 $(METAL_DIR)/final_report.log; exit 1; }; \
	cp $(METAL_RESULTS)/6_final.def $(METAL_FINAL_DIR)/$(TOP).def \
	&& tclsh scripts/gds_fixed_time.tcl $(METAL_RESULTS)/6_final.gds $(METAL_FINAL_DIR)/$(TOP).gds \
	&& cp $(METAL_RESULTS)/6_final.v $(METAL_FINAL_DIR)/$(TOP).v \
	&& grep '^final timing' $(METAL_DIR)/final_report.log || exit 1; \
	$(METAL_PYTHON) scripts/mask_diff.py $(METAL_BASE_BUILD)/layout/final/$(TOP).gds $(METAL_FINAL_DIR)/$(TOP).gds \
	    $(METAL_LAYER_PROPERTIES) '$(METAL_MASKS)' $(METAL_DIR)/masks.rpt $(METAL_THREADS) || exit 1; \
	echo $$key > $(METAL_STAMP)

# Each guard must stop on its bad case: a base whose checksums differ from the release's, and a plan
# that names M2 and M3 alone, which leaves the patch's vias outside it.
metal-case: metal
	! $(MAKE) --no-print-directory base-1.2 METAL_BASE_SUMS=tests/cases/release_1.2_altered.sha256 \
	    > $(METAL_DIR)/case_base.log 2>&1
	grep 'is not release 1.2' $(METAL_DIR)/case_base.log
	! $(METAL_PYTHON) scripts/mask_diff.py $(METAL_BASE_BUILD)/layout/final/$(TOP).gds $(METAL_FINAL_DIR)/$(TOP).gds \
	    $(METAL_LAYER_PROPERTIES) 'M2 M3' $(METAL_DIR)/case_masks.rpt $(METAL_THREADS) > /dev/null
	grep '^FAIL V1 drawing .*outside the plan' $(METAL_DIR)/case_masks.rpt
