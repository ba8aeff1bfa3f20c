# Lyrebird-SCH block build. Tool commands live in tools/*.mk.

SHELL := /bin/bash
BUILD := build
TOP := lyrebird_sch
THREADS ?= 8

RTL_FILES := $(shell grep -v '^\s*\#' rtl/files.f 2>/dev/null)

.PHONY: all lint bench model synth floorplan place cts route final views signoff ci-flow clean

# LAYOUT
# make final takes the RTL to GDS; sign-off, the views and the project's checks read that layout.
SIGNED_DIR = $(FINAL_DIR)
SIGNED_RESULTS = $(LAYOUT_RESULTS)
SIGNED_PLACED_DEF = $(PLACED_DEF)

all: final

# LIBERTY FOR OUR OWN TIMING
# The kit's clock gates pass only the falling edge in OpenSTA while their test enable is held at 1, which
# leaves every gated register unclocked in shift. Our own timing sessions read copies whose gate arcs keep
# the rising edge; the flow times with scan_en free and reads the kit's files as installed.
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
GATE_LIB_DIR := $(BUILD)/kit/lib/gate
GATE_LIBS := $(foreach flavour,LVT SLVT,$(foreach corner,SS TT FF,$(GATE_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib))

$(GATE_LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib scripts/liberty_gate_arcs.py
	mkdir -p $(@D)
	python3 scripts/liberty_gate_arcs.py $< $@

.PHONY: gate-libs
gate-libs: $(GATE_LIBS)

# The corner's LVT and SLVT libraries with the gate copies, and the memory (typical only).
timing_libs = $(filter-out %FAKE.lib %_SEQ_LVT_$(1)_nldm_220123.lib %_SEQ_SLVT_$(1)_nldm_220123.lib,$(wildcard \
    $(KIT_LIB_DIR)/asap7sc7p5t_*_LVT_$(1)_nldm_*.lib* $(KIT_LIB_DIR)/asap7sc7p5t_*_SLVT_$(1)_nldm_*.lib*)) \
    $(filter %_$(1)_nldm_220123.lib,$(GATE_LIBS)) $(BUILD)/kit/lib/fakeregfile_64x64.lib

include $(wildcard tools/*.mk)
include $(wildcard model/*.mk)

# CLOCK INSERTION
# One session a corner on the views' netlist and parasitics, with the func constraints and their helper.
INSERTION_DIR := $(BUILD)/insertion
INSERTION_CORNERS := SS TT FF

define insertion_run
INSERTION_TOP=$(TOP) INSERTION_CORNER=$(1) INSERTION_NETLIST=$(VIEWS_DIR)/$(TOP).v \
    INSERTION_LEFS='$(VIEWS_TECH_LEF) $(VIEWS_CELL_LEFS)' INSERTION_LIBS='$(call timing_libs,$(1))' \
    INSERTION_SPEF=$(VIEWS_DIR)/$(TOP)_$(1).spef INSERTION_SDC=constraints/$(TOP)_func.sdc \
    INSERTION_OUT=$(INSERTION_DIR)/insertion_$(1).txt \
    openroad -no_init -no_splash -exit -threads 4 scripts/clock_insertion.tcl > $(INSERTION_DIR)/insertion_$(1).log 2>&1 \
    || { grep '^clock insertion' $(INSERTION_DIR)/insertion_$(1).log; tail -3 $(INSERTION_DIR)/insertion_$(1).log; exit 1; }

endef

.PHONY: clock-insertion
clock-insertion: $(GATE_LIBS)
	test -r $(VIEWS_DIR)/$(TOP).v || { echo "clock-insertion: run make views first"; exit 1; }
	mkdir -p $(INSERTION_DIR)
	$(foreach corner,$(INSERTION_CORNERS),$(call insertion_run,$(corner)))
	cat $(foreach corner,$(INSERTION_CORNERS),$(INSERTION_DIR)/insertion_$(corner).txt)

clean:
	rm -rf $(BUILD)/*

# PACKAGES
# The Debian packages whose commands the build calls (make, tclsh, gcc, rumur, pngquant), installed when
# missing; make signoff runs it as its first step and .ci/run before make ci. The case asks for a command
# that no package brings, with a package manager that installs nothing, and must fail.
.PHONY: packages packages-case

packages:
	scripts/install_packages.sh

packages-case:
	@mkdir -p $(BUILD)
	! PACKAGES_EXTRA=no-such-command:no-such-package PACKAGES_APT=true scripts/install_packages.sh \
	    > $(BUILD)/packages_case.log 2>&1
	grep '^packages: FAIL, ' $(BUILD)/packages_case.log

# CONTINUOUS INTEGRATION
# Sign-off's front checks, the flow through global placement with the floorplan check, equivalence of the
# placed netlist, the early sign-off run on the placed DEF, the memory clock probe, the spare cell and
# port buffer checks on the placed DEF with their bad cases, the identification and round-robin bad cases
# of the bench, the crossing reset tests and the four-state reset order check with their bad cases, the
# Murphi models, the package script's bad case, and the flow on to detailed placement with its timing
# report. Every step runs; the summary counts them.
CI_DIR := $(BUILD)/ci
CI_STEPS := front flow equiv early withdrawn slvt memory_clock spares port_buffers check_cases id_case rotation_case \
    crossing reset_order model packages_case placed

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
	-$(MAKE) bench-id-write-case; echo $$? > $(CI_DIR)/id_case.status
	-$(MAKE) bench-rotation-case; echo $$? > $(CI_DIR)/rotation_case.status
	-$(MAKE) crossing-reset crossing-reset-case crossing-reset-chain-case crossing-reset-reload-case; \
	    echo $$? > $(CI_DIR)/crossing.status
	-$(MAKE) reset-order-xcheck reset-order-xcheck-case; echo $$? > $(CI_DIR)/reset_order.status
	-$(MAKE) model; echo $$? > $(CI_DIR)/model.status
	-$(MAKE) packages-case; echo $$? > $(CI_DIR)/packages_case.status
	-$(MAKE) placed-timing; echo $$? > $(CI_DIR)/placed.status
	@passed=0; failed=0; for step in $(CI_STEPS); do \
	    if [ "$$(cat $(CI_DIR)/$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed+1)); \
	    else failed=$$((failed+1)); echo "ci: $$step failed"; fi; done; \
	    echo "$$passed passed, $$failed failed"; [ $$failed = 0 ]

# SPARE CELLS AND PORT BUFFERS
# Both checks read the routed DEF, or the placed one in CI. Each must fail on its bad cases.
CHECKED_DEF ?= $(SIGNED_DIR)/$(TOP).def
CHECKS_DIR := $(BUILD)/checks
# The spare check reads a metal patch's list of used spares when CHECKED_PATCH names one.
CHECKED_PATCH ?=
CHECKED_PATCH_SPARES ?=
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

.PHONY: spares-check spares-case spares-leakage port-buffers-check port-buffers-case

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
	grep '^FAIL sites .*none at (134.32, 14.21)' $(CHECKS_DIR)/spares.rpt
	$(call case_def,spares_floating_input.tcl,case_spares_floating_input)
	! $(MAKE) --no-print-directory spares-check CHECKED_DEF=$(CHECKS_DIR)/case_spares_floating_input.def > /dev/null 2>&1
	grep '^FAIL inputs .* 1 of [0-9]* spare inputs\( (outside the patch)\)\? floating: spare_g12_nand2_0/B' $(CHECKS_DIR)/spares.rpt
	$(call case_def,spares_tie_shared.tcl,case_spares_tie_shared)
	! $(MAKE) --no-print-directory spares-check CHECKED_DEF=$(CHECKS_DIR)/case_spares_tie_shared.def > /dev/null 2>&1
	grep '^FAIL ties .*tie low cells with more than 3 spares: spare_g12_tie_low_0 (15)' $(CHECKS_DIR)/spares.rpt
	$(call case_def,spares_tie_on_m4.tcl,case_spares_tie_on_m4)
	! $(MAKE) --no-print-directory spares-check CHECKED_DEF=$(CHECKS_DIR)/case_spares_tie_on_m4.def > /dev/null 2>&1
	grep '^FAIL layers .*spare_g12_tie_0 (M4)' $(CHECKS_DIR)/spares.rpt
	$(call case_def,spares_group_moved.tcl,case_spares_group_moved)
	! $(MAKE) --no-print-directory spares-check CHECKED_DEF=$(CHECKS_DIR)/case_spares_group_moved.def > /dev/null 2>&1
	grep '^FAIL sites .*none at (68.04, 95.60)' $(CHECKS_DIR)/spares.rpt

port-buffers-case:
	$(call case_def,port_buffer_moved.tcl,case_port_buffer_moved)
	! $(MAKE) --no-print-directory port-buffers-check CHECKED_DEF=$(CHECKS_DIR)/case_port_buffer_moved.def > /dev/null 2>&1
	grep '^FAIL distance .*col_\* .*col_wbuf\[0\]' $(CHECKS_DIR)/port_buffers.rpt

# AREA BY CLASS
# Standard cell area of the routed DEF by what put each cell there, against the synthesised netlist. The
# bad case renames one synthesised gate, which then fits no class.
AREA_ENV = AREA_LEFS='$(PICTURE_LEFS)' AREA_NETLIST=$(SYNTH_DIR)/$(TOP).v

.PHONY: area-classes area-classes-case
area-classes:
	@mkdir -p $(LAYOUT_DIR) && rm -f $(LAYOUT_DIR)/area_classes.rpt
	$(AREA_ENV) AREA_DEF=$(FINAL_DIR)/$(TOP).def AREA_REPORT=$(LAYOUT_DIR)/area_classes.rpt \
	    openroad -no_init -exit -threads 4 scripts/area_classes.tcl > $(LAYOUT_DIR)/area_classes.log 2>&1; status=$$?; \
	    grep '^area classes' $(LAYOUT_DIR)/area_classes.log; [ $$status != 0 ] || cat $(LAYOUT_DIR)/area_classes.rpt; \
	    exit $$status

area-classes-case:
	@mkdir -p $(LAYOUT_DIR)
	sed -f tests/cases/area_classes_stray_gate.sed $(FINAL_DIR)/$(TOP).def > $(LAYOUT_DIR)/area_classes_stray_gate.def
	! $(AREA_ENV) AREA_DEF=$(LAYOUT_DIR)/area_classes_stray_gate.def AREA_REPORT=$(LAYOUT_DIR)/case_area_classes.rpt \
	    openroad -no_init -exit -threads 4 scripts/area_classes.tcl > $(LAYOUT_DIR)/case_area_classes.log 2>&1
	grep '^area classes: 1 cells fit no class, such as stray_gate (OAI21x1_ASAP7_75t_L)' $(LAYOUT_DIR)/case_area_classes.log

# DRC DRAWS
# Sign-off's DRC deck runs on 36 of the die's 165 windows a draw (39 of 192 on release 1.0's outline). More seeds reach more of the die, and the
# share of the die that the draws have checked, the default one of the sign-off run included, must reach
# DRC_COVERAGE per cent. The bad case is the default draw alone.
DRC_SEEDS ?= $(shell seq 2 33)
DRC_DRAWS_DIR ?= $(BUILD)/drc-draws
DRC_COVERAGE ?= 90
DRC_COVERAGE_RUN = python3 scripts/drc_coverage.py --def $(FINAL_DIR)/$(TOP).def

.PHONY: drc-draws drc-coverage-case
drc-draws:
	mkdir -p $(DRC_DRAWS_DIR)
	printf '%s\n' $(DRC_SEEDS) | xargs -P 2 -I {} sh -c 'signoff run signoff/$(TOP).toml --only drc --seed {} -j 2 \
	    --out $(DRC_DRAWS_DIR)/seed{} > $(DRC_DRAWS_DIR)/seed{}.log 2>&1 || { tail -5 $(DRC_DRAWS_DIR)/seed{}.log; exit 255; }'
	$(DRC_COVERAGE_RUN) --threshold $(DRC_COVERAGE) default=$(BUILD)/signoff/$(TOP) \
	    $(addprefix $(DRC_DRAWS_DIR)/seed,$(DRC_SEEDS))

drc-coverage-case:
	rm -rf $(BUILD)/drc-coverage-case && mkdir -p $(BUILD)/drc-coverage-case/empty
	! $(DRC_COVERAGE_RUN) default=$(BUILD)/signoff/$(TOP) > $(BUILD)/drc-coverage-case/default.log 2>&1
	grep '^FAIL 39 of 192 windows, .* under 90%' $(BUILD)/drc-coverage-case/default.log
	! $(DRC_COVERAGE_RUN) --threshold 0 default=$(BUILD)/signoff/$(TOP) $(BUILD)/drc-coverage-case/empty \
	    > $(BUILD)/drc-coverage-case/empty.log 2>&1
	grep '^ERROR empty: no window streams' $(BUILD)/drc-coverage-case/empty.log

# README PICTURE
# The layout picture, reduced to a small palette for the repository.
.PHONY: doc-picture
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

# RELEASES
# Each release is built again from its commit into build/release-NAME, with the goals it was released
# with, and its routed DEF, stream and netlist are compared with the checksums in flow/releases/. Release
# 1.2.1 is release 1.2's base layers with the metal patch, which its own commit builds from release 1.2's.
# A build already in place is compared again and not rebuilt. The commit's own make reaches the history
# through GIT_DIR, since release 1.2.1 builds release 1.2 from it. The build runs without this make's
# variables, also those given on its command line, which would reach the other Makefile through the
# environment.
RELEASE_COMMIT_1.0 := ee71ce9
RELEASE_COMMIT_1.1 := f569f2a
RELEASE_COMMIT_1.2 := e0ab76e
RELEASE_COMMIT_1.2.1 := 9dc068e
RELEASE_COMMIT_2.0 := 2ddd24e
RELEASE_COMMIT_2.0.1 := 819a977
RELEASE_COMMIT_3.0 := 2fad31e
RELEASE_COMMIT_3.1 := f4ddae4
RELEASE_COMMIT_3.2 := e9deca5
RELEASE_GOALS_1.2.1 := kit synth metal
RELEASE_RESULT_1.2.1 := build/metal/final
RELEASE_SUMS ?= flow/releases/release-$*.sha256
RELEASES := 1.0 1.1 1.2 1.2.1 2.0 2.0.1 3.0 3.1 3.2

.PHONY: releases $(addprefix release-,$(RELEASES)) release-case
releases: $(addprefix release-,$(RELEASES))

$(addprefix release-,$(RELEASES)): release-%:
	@test -n "$(RELEASE_COMMIT_$*)" || { echo "release: no release $*"; exit 1; }
	@test -r $(RELEASE_SUMS) || { echo "release: no checksums $(RELEASE_SUMS)"; exit 1; }
	@dir=$(BUILD)/release-$*; result=$$dir/source/$(or $(RELEASE_RESULT_$*),build/layout/final); \
	if ! test -r $$result/$(TOP).def; then \
	    rm -rf $$dir && mkdir -p $$dir/source || exit 1; \
	    git archive $(RELEASE_COMMIT_$*) | tar -x -C $$dir/source || exit 1; \
	    echo "release: building release $* from $(RELEASE_COMMIT_$*) in $$dir"; \
	    unset $$(sed -n 's/^\([A-Z_][A-Z0-9_.]*\) *[?:]*=.*/\1/p' $$dir/source/Makefile $$dir/source/tools/*.mk \
	        | sort -u); \
	    GIT_DIR=$$(git rev-parse --absolute-git-dir) MAKEFLAGS= MAKEOVERRIDES= \
	        $(MAKE) -C $$dir/source $(or $(RELEASE_GOALS_$*),kit synth final) > $$dir/build.log 2>&1 \
	        || { tail -20 $$dir/build.log; exit 1; }; \
	fi; \
	grep -v '^#' $(RELEASE_SUMS) > $$dir/expected.sha256; \
	cd $$result && sha256sum -c $(abspath $(BUILD))/release-$*/expected.sha256 \
	    || { echo "release: the build in $$dir is not release $*; remove it to build again"; exit 1; }

# The comparison must refuse a build whose checksums differ from the release's.
release-case: release-1.2
	! $(MAKE) --no-print-directory release-1.2 RELEASE_SUMS=tests/cases/release_altered.sha256 \
	    > $(BUILD)/release-case.log 2>&1
	grep 'is not release 1.2' $(BUILD)/release-case.log
