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
# placed netlist, and the early sign-off run on the placed DEF. Every step runs; the summary line counts them.
CI_DIR := $(BUILD)/ci
CI_STEPS := front flow equiv early withdrawn slvt

ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/*.status
	-signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/front; echo $$? > $(CI_DIR)/front.status
	-$(MAKE) ci-flow; echo $$? > $(CI_DIR)/flow.status
	-$(MAKE) equiv EQUIV_NETLIST=$(PLACED_DEF); echo $$? > $(CI_DIR)/equiv.status
	-signoff run signoff/$(TOP).toml --early $(PLACED_DEF) --out $(CI_DIR)/early; echo $$? > $(CI_DIR)/early.status
	-tclsh scripts/check_withdrawn_macro.tcl $(SYNTH_DIR)/$(TOP).v $(PLACED_DEF); echo $$? > $(CI_DIR)/withdrawn.status
	-tclsh scripts/check_slvt_share.tcl $(PLACED_DEF); echo $$? > $(CI_DIR)/slvt.status
	@passed=0; failed=0; for step in $(CI_STEPS); do \
	    if [ "$$(cat $(CI_DIR)/$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed+1)); \
	    else failed=$$((failed+1)); echo "ci: $$step failed"; fi; done; \
	    echo "$$passed passed, $$failed failed"; [ $$failed = 0 ]

# README PICTURE
# The layout picture, reduced to a small palette for the repository.
.PHONY: doc-picture
doc-picture: picture
	pngquant --quality=40-70 --speed 1 --force -o doc/layout.png $(LAYOUT_DIR)/$(TOP).png
