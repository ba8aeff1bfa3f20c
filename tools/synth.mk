# SYNTHESIS

SYNTH_DIR := $(BUILD)/synth
KIT_DIR := $(BUILD)/kit
SYNTH_LIST ?= rtl/files.f
SYNTH_SDC := constraints/lyrebird_sch_func.sdc
SYNTH_MACROS := fakeregfile_64x64
SYNTH_MACRO_LIB := $(KIT_DIR)/lib/fakeregfile_64x64.lib
SYNTH_SOURCES = $(shell grep -v '^\s*\#' $(SYNTH_LIST) 2>/dev/null)

.PHONY: kit

# Memory release views, without the withdrawn shape.
kit: $(KIT_DIR)/macros.mk

$(KIT_DIR)/macros.mk: scripts/memories.tcl
	tclsh scripts/memories.tcl $(KIT_DIR) $(SYNTH_MACROS)

# Netlist and the SDC that layout reads. The layout SDC leaves scan_en free for hold repair on the shift paths.
synth: $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/$(TOP).sdc

$(SYNTH_DIR)/$(TOP).v: tools/synth.tcl $(SYNTH_LIST) $(SYNTH_SOURCES) $(SYNTH_SDC) $(KIT_DIR)/macros.mk
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_LIST) $(SYNTH_SDC) $(SYNTH_MACRO_LIB) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/results.txt $(SYNTH_DIR)/domains.txt

$(SYNTH_DIR)/$(TOP).sdc: $(SYNTH_SDC)
	mkdir -p $(SYNTH_DIR)
	{ echo 'set ::scan_en_free 1'; cat $(SYNTH_SDC); } > $@

# Window depth trials, a parameter override in synthesis only.
synth-depth-%: $(SYNTH_LIST) $(SYNTH_SOURCES) $(SYNTH_SDC) $(KIT_DIR)/macros.mk
	mkdir -p $(SYNTH_DIR)/depth$*
	gatesyn tools/synth.tcl $(SYNTH_DIR)/depth$* $(SYNTH_LIST) $(SYNTH_SDC) $(SYNTH_MACRO_LIB) $* \
	    > $(SYNTH_DIR)/depth$*/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/depth$*/synth.log; exit 1; }
	cat $(SYNTH_DIR)/depth$*/results.txt $(SYNTH_DIR)/depth$*/domains.txt

# Memory shape and SLVT share of every netlist and layout built so far.
NETLIST_CHECK_FILES = $(wildcard $(SYNTH_DIR)/$(TOP).v $(PLACED_DEF) $(FINAL_DIR)/$(TOP).def $(SIGNED_DIR)/$(TOP).def)

.PHONY: check-netlists

check-netlists:
	test -n "$(NETLIST_CHECK_FILES)" || { echo "check-netlists: nothing built yet"; exit 1; }
	tclsh scripts/check_withdrawn_macro.tcl $(NETLIST_CHECK_FILES)
	tclsh scripts/check_slvt_share.tcl $(NETLIST_CHECK_FILES)
