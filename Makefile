# Lyrebird-SCH block build. Tool commands live in tools/*.mk.

SHELL := /bin/bash
BUILD := build
TOP := lyrebird_sch
THREADS ?= 8

RTL_FILES := $(shell grep -v '^\s*\#' rtl/files.f 2>/dev/null)

.PHONY: all lint bench model synth floorplan place cts route final views signoff ci-flow clean

all: final

include $(wildcard tools/*.mk)
include $(wildcard model/*.mk)

clean:
	rm -rf $(BUILD)/*

# CONTINUOUS INTEGRATION
# Sign-off's front checks, the flow through global placement with the floorplan check, equivalence of the
# placed netlist, the early sign-off run on the placed DEF and the memory clock probe. Every step runs; the
# summary line counts them.
CI_DIR := $(BUILD)/ci
CI_STEPS := front flow equiv early withdrawn slvt memory_clock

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
	@passed=0; failed=0; for step in $(CI_STEPS); do \
	    if [ "$$(cat $(CI_DIR)/$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed+1)); \
	    else failed=$$((failed+1)); echo "ci: $$step failed"; fi; done; \
	    echo "$$passed passed, $$failed failed"; [ $$failed = 0 ]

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
