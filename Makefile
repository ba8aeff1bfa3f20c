# Lyrebird-SCH block build. Tool commands live in tools/*.mk.

SHELL := /bin/bash
BUILD := build
TOP := lyrebird_sch
THREADS ?= 8

RTL_FILES := $(shell grep -v '^\s*\#' rtl/files.f 2>/dev/null)

.PHONY: all lint bench model synth floorplan place cts route final views signoff ci-flow clean

# RELEASE LAYOUT
# Release 1.2.1 is release 1.2's base layers with a metal patch: make metal builds it, and sign-off, the
# views and the project's checks read it. make final runs the whole flow on the current RTL instead, for
# the next base-layer release; CI takes that flow through global placement.
SIGNED_DIR = $(METAL_FINAL_DIR)
SIGNED_RESULTS = $(METAL_RESULTS)
SIGNED_PLACED_DEF = $(METAL_BASE_PLACED_DEF)

all: metal

include $(wildcard tools/*.mk)
include $(wildcard model/*.mk)

clean:
	rm -rf $(BUILD)/*

# CONTINUOUS INTEGRATION
# Sign-off's front checks, the flow through global placement with the floorplan check, equivalence of the
# placed netlist, the early sign-off run on the placed DEF, the memory clock probe, and the spare cell and
# port buffer checks on the placed DEF with their bad cases. Then release 1.2.1's metal patch on release
# 1.2's database (built from its commit), and the spare check on the patched DEF with its bad cases.
# Every step runs; the summary line counts them.
CI_DIR := $(BUILD)/ci
CI_STEPS := front flow equiv early withdrawn slvt memory_clock spares port_buffers check_cases metal metal_spares \
    metal_cases

ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/*.status
	-signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/front; echo $$? > $(CI_DIR)/front.status
	-$(MAKE) ci-flow; echo $$? > $(CI_DIR)/flow.status
	-$(MAKE) equiv EQUIV_NETLIST=$(PLACED_DEF); echo $$? > $(CI_DIR)/equiv.status
	-signoff run signoff/$(TOP).toml --early $(PLACED_DEF) --out $(CI_DIR)/early; echo $$? > $(CI_DIR)/early.status
	-tclsh scripts/check_withdrawn_macro.tcl $(SYNTH_DIR)/$(TOP).v $(PLACED_DEF); echo $$? > $(CI_DIR)/withdrawn.status
	-tclsh scripts/check_slvt_share.tcl $(PLACED_DEF); echo $$? > $(CI_DIR)/slvt.status
	-$(MAKE) memory-clock; echo $$? > $(CI_DIR)/memory_clock.status
	-$(MAKE) spares-check CHECKED_DEF=$(PLACED_DEF) CHECKED_PATCH=; echo $$? > $(CI_DIR)/spares.status
	-$(MAKE) port-buffers-check CHECKED_DEF=$(PLACED_DEF); echo $$? > $(CI_DIR)/port_buffers.status
	-$(MAKE) spares-case port-buffers-case CHECKED_DEF=$(PLACED_DEF) CHECKED_PATCH=; echo $$? > $(CI_DIR)/check_cases.status
	-$(MAKE) metal; echo $$? > $(CI_DIR)/metal.status
	-$(MAKE) spares-check; echo $$? > $(CI_DIR)/metal_spares.status
	-$(MAKE) metal-spares-case; echo $$? > $(CI_DIR)/metal_cases.status
	@passed=0; failed=0; for step in $(CI_STEPS); do \
	    if [ "$$(cat $(CI_DIR)/$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed+1)); \
	    else failed=$$((failed+1)); echo "ci: $$step failed"; fi; done; \
	    echo "$$passed passed, $$failed failed"; [ $$failed = 0 ]

# SPARE CELLS AND PORT BUFFERS
# Both checks read the routed DEF, or the placed one in CI. Each must fail on its bad cases.
CHECKED_DEF ?= $(SIGNED_DIR)/$(TOP).def
CHECKS_DIR := $(BUILD)/checks
# The spare check reads the patch list with the patched DEF; give CHECKED_PATCH= for a DEF without patch.
CHECKED_PATCH ?= $(METAL_PATCH)
CHECKED_PATCH_SPARES ?= $(METAL_SPARES)
CASE_ENV = CASE_LEFS='$(PICTURE_LEFS)' CASE_DEF=$(CHECKED_DEF)

# check_def SCRIPT, DEF, NAME
define check_def
	@mkdir -p $(CHECKS_DIR)
	CHECK_LEFS='$(PICTURE_LEFS)' CHECK_DEF=$(2) CHECK_REPORT=$(CHECKS_DIR)/$(3).rpt \
	    CHECK_PATCH=$(if $(CHECKED_PATCH),$(CHECKED_PATCH)) CHECK_PATCH_SPARES=$(if $(CHECKED_PATCH),$(CHECKED_PATCH_SPARES)) \
	    openroad -no_init -exit scripts/$(1) > $(CHECKS_DIR)/$(3).log 2>&1; status=$$?; \
	    grep -E '^(FAIL|PASS patch|spares:|check_)' $(CHECKS_DIR)/$(3).log; exit $$status
endef

# case_def EDIT, NAME
define case_def
	@mkdir -p $(CHECKS_DIR)
	$(CASE_ENV) CASE_OUT=$(CHECKS_DIR)/$(2).def openroad -no_init -exit tests/cases/$(1) > $(CHECKS_DIR)/$(2)_edit.log 2>&1 \
	    || { tail -20 $(CHECKS_DIR)/$(2)_edit.log; exit 1; }
endef

.PHONY: spares-check spares-case spares-leakage port-buffers-check port-buffers-case metal-spares-case

spares-check:
	$(call check_def,check_spares.tcl,$(CHECKED_DEF),spares)

port-buffers-check:
	$(call check_def,check_port_buffers.tcl,$(CHECKED_DEF),port_buffers)

# Leakage of the spare cells at TT, the corner of sign-off's power figure.
LEAKAGE_LIBS = $(filter-out %FAKE.lib,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_*.lib* \
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_*.lib*)) $(BUILD)/kit/lib/fakeregfile_64x64.lib

spares-leakage:
	@mkdir -p $(CHECKS_DIR)
	LEAKAGE_LEFS='$(PICTURE_LEFS)' LEAKAGE_LIBS='$(LEAKAGE_LIBS)' LEAKAGE_DEF=$(CHECKED_DEF) \
	    openroad -no_init -exit scripts/spare_leakage.tcl > $(CHECKS_DIR)/spare_leakage.log 2>&1; status=$$?; \
	    grep '^spare leakage' $(CHECKS_DIR)/spare_leakage.log; exit $$status

# Leakage by threshold voltage at TT, the corner of the power goal, of the DEF that CHECKED_DEF names.
.PHONY: leakage
leakage:
	python3 scripts/placed_leakage.py $(CHECKED_DEF) $(LEAKAGE_LIBS)

spares-case:
	$(call case_def,spares_group_removed.tcl,case_spares_group_removed)
	! $(MAKE) --no-print-directory spares-check CHECKED_DEF=$(CHECKS_DIR)/case_spares_group_removed.def > /dev/null 2>&1
	grep '^FAIL sites .*none at (29.41, 37.75)' $(CHECKS_DIR)/spares.rpt
	$(call case_def,spares_floating_input.tcl,case_spares_floating_input)
	! $(MAKE) --no-print-directory spares-check CHECKED_DEF=$(CHECKS_DIR)/case_spares_floating_input.def > /dev/null 2>&1
	grep '^FAIL inputs .* 1 of [0-9]* spare inputs\( (outside the patch)\)\? floating: spare_g12_nand2_0/B' $(CHECKS_DIR)/spares.rpt

# On the patched DEF: a used spare left on its tie, and spares outside the list connected, by an input and
# by an output.
metal-spares-case:
	$(call case_def,spares_used_on_tie.tcl,case_spares_used_on_tie)
	! $(MAKE) --no-print-directory spares-check CHECKED_DEF=$(CHECKS_DIR)/case_spares_used_on_tie.def > /dev/null 2>&1
	grep '^FAIL patch .*spare_g22_ao22_0/B1 on spare_g22_tie_complex, the list says id_hit' $(CHECKS_DIR)/spares.rpt
	$(call case_def,spares_unused_connected.tcl,case_spares_unused_connected)
	! $(MAKE) --no-print-directory spares-check CHECKED_DEF=$(CHECKS_DIR)/case_spares_unused_connected.def > /dev/null 2>&1
	grep '^FAIL inputs .*not on a tie low of their group: spare_g25_ao22_0/A1' $(CHECKS_DIR)/spares.rpt
	grep '^FAIL outputs .*connected: spare_g25_xor2_0/Y' $(CHECKS_DIR)/spares.rpt

port-buffers-case:
	$(call case_def,port_buffer_moved.tcl,case_port_buffer_moved)
	! $(MAKE) --no-print-directory port-buffers-check CHECKED_DEF=$(CHECKS_DIR)/case_port_buffer_moved.def > /dev/null 2>&1
	grep '^FAIL distance .*col_\* .*col_wbuf\[0\]' $(CHECKS_DIR)/port_buffers.rpt

# FLOORPLAN AND SCAN CHECK OF THE BASE LAYERS
# Release 1.2.1 keeps release 1.2's cells and places, so the check reads release 1.2's DEF after global
# placement, with its constraints and flow settings, as release 1.2's sign-off did.
base-floorplan-check: base-1.2
	@mkdir -p $(CHECKS_DIR)
	$(CHECK_ENV) CHECK_SDC=$(METAL_BASE_BUILD)/synth/$(TOP).sdc CHECK_DEF=$(METAL_BASE_PLACED_DEF) \
	    CHECK_CONFIG=$(METAL_BASE_DIR)/source/flow/config.mk CHECK_REPORT=$(CHECKS_DIR)/base_floorplan.rpt \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(CHECKS_DIR)/base_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|check_floorplan)' $(CHECKS_DIR)/base_floorplan.log; \
	    grep -c '^PASS' $(CHECKS_DIR)/base_floorplan.log | sed 's/$$/ items passed/'; exit $$status

# README PICTURE
# The layout picture, reduced to a small palette for the repository.
.PHONY: base-floorplan-check doc-picture
doc-picture: picture
	pngquant --quality=40-70 --speed 1 --force -o doc/layout.png $(LAYOUT_DIR)/$(TOP).png

# RELEASE 1.0 START
# The start of sign-off's [frozen] comparison: outline, rows, memories and pins of release 1.0. The commit
# is built again from the history into build/, and the result replaces signoff/release-1.0.def.
FROZEN_COMMIT := ee71ce9
FROZEN_DIR := $(BUILD)/release-1.0
.PHONY: frozen-start
frozen-start:
	rm -rf $(FROZEN_DIR) && mkdir -p $(FROZEN_DIR)/source
	git archive $(FROZEN_COMMIT) | tar -x -C $(FROZEN_DIR)/source
	$(MAKE) -C $(FROZEN_DIR)/source kit synth final > $(FROZEN_DIR)/build.log 2>&1 || { tail -20 $(FROZEN_DIR)/build.log; exit 1; }
	tclsh scripts/frozen_start.tcl $(FROZEN_DIR)/source/build/layout/final/$(TOP).def signoff/release-1.0.def 1.0
	git diff --stat -- signoff/release-1.0.def
