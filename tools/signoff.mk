# SIGN-OFF

SIGNOFF_STEPS_DIR := $(BUILD)/signoff-steps
SIGNOFF_RUN_ARGS ?= -j 4
# SIGNOFF_MODE = --release for a release run, in which nothing may be open.
SIGNOFF_MODE ?=
SIGNOFF_STEPS := packages build signoff views views_case clock_insertion scan_flush reset_xcheck reset_order_xcheck memory_clock \
    slvt_share floorplan \
    routed withdrawn_macro model spares port_buffers

# SCAN FLUSH
# Chains are traced in the final DEF and shifted through the final netlist in Verilator, with cell
# models from the slow-corner Liberty of both flavours.
SCAN_DIR := $(BUILD)/scan_flush
SCAN_LIBS = $(filter-out %FAKE.lib,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib* \
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*))
SCAN_ENV = SCAN_LEFS='$(PICTURE_LEFS)' SCAN_LIBS='$(SCAN_LIBS)' SCAN_THREADS=4

# FOUR-STATE RESET CHECK
XCHECK_DIR := $(BUILD)/reset_xcheck
XCHECK_RTL_SIMULATOR = poppy sim --top reset_xcheck_tb --seed 1 --threads 4
XCHECK_NETLIST_SIMULATOR = poppy sim --top reset_xcheck_tb --seed 1 --threads 4 -nospecify

.PHONY: scan-flush scan-flush-case reset-xcheck reset-xcheck-case signoff-cases

scan-flush:
	$(SCAN_ENV) scripts/scan_flush.sh $(SIGNED_DIR)/$(TOP).def $(SIGNED_DIR)/$(TOP).v $(SCAN_DIR)

# One scan flop with its enable tied low must break its chain.
scan-flush-case:
	mkdir -p $(SCAN_DIR)-case
	awk -f tests/cases/scan_flush_stuck_enable.awk $(SIGNED_DIR)/$(TOP).v > $(SCAN_DIR)-case/stuck_enable.v
	! $(SCAN_ENV) scripts/scan_flush.sh $(SIGNED_DIR)/$(TOP).def $(SCAN_DIR)-case/stuck_enable.v \
	    $(SCAN_DIR)-case/run > $(SCAN_DIR)-case/run.log 2>&1
	grep -E '^chain [0-9]+: FAIL' $(SCAN_DIR)-case/run.log

reset-xcheck:
	XCHECK_SIMULATOR='$(XCHECK_RTL_SIMULATOR)' scripts/reset_xcheck.sh rtl $(XCHECK_DIR)/rtl $(RTL_FILES)
	XCHECK_SIMULATOR='$(XCHECK_NETLIST_SIMULATOR)' scripts/reset_xcheck.sh netlist $(XCHECK_DIR)/netlist \
	    $(SIGNED_DIR)/$(TOP).v

# An output buffer with an open input must leave dfi_address_p0 unknown after reset.
reset-xcheck-case:
	mkdir -p $(XCHECK_DIR)-case
	awk -f tests/cases/reset_xcheck_open_output.awk $(SIGNED_DIR)/$(TOP).v > $(XCHECK_DIR)-case/open_output.v
	! XCHECK_SIMULATOR='$(XCHECK_NETLIST_SIMULATOR)' scripts/reset_xcheck.sh netlist $(XCHECK_DIR)-case/run \
	    $(XCHECK_DIR)-case/open_output.v > $(XCHECK_DIR)-case/run.log 2>&1
	grep 'dfi_address_p0 is unknown' $(XCHECK_DIR)-case/run.log

# FOUR-STATE POWER-UP OF THE NETLIST AROUND CFG_CLK'S FIRST EDGE
# Not one of make signoff's steps. The case leaves the register block's crossing levels unknown at a
# point inside the window that the interface states (Resets), and must fail.
POWER_UP_DIR := $(BUILD)/power_up_netlist
POWER_UP_SIMULATOR = poppy sim --top power_up_netlist_tb --seed 1 --threads 2 -nospecify

.PHONY: power-up-netlist power-up-netlist-case

power-up-netlist:
	XCHECK_SIMULATOR='$(POWER_UP_SIMULATOR)' JOBS=6 scripts/power_up_netlist.sh check $(POWER_UP_DIR)/check \
	    $(SIGNED_DIR)/$(TOP).v

power-up-netlist-case:
	mkdir -p $(POWER_UP_DIR)
	! XCHECK_SIMULATOR='$(POWER_UP_SIMULATOR)' JOBS=1 scripts/power_up_netlist.sh case $(POWER_UP_DIR)/case \
	    $(SIGNED_DIR)/$(TOP).v > $(POWER_UP_DIR)/case.log 2>&1
	grep -E '^judged unknown .*ready 0, 0 commands' $(POWER_UP_DIR)/case.log

signoff-cases: scan-flush-case reset-xcheck-case views-case memory-clock-case spares-case port-buffers-case \
    routed-check-case

# Every step runs, and the summary counts them. Only a SIGNOFF PASS verdict passes the sign-off step, so
# an OPEN verdict with pending rows fails it too.
signoff:
	@mkdir -p $(SIGNOFF_STEPS_DIR)
	@rm -f $(SIGNOFF_STEPS_DIR)/*.status
	@echo "signoff: commit $$(git describe --always --dirty 2>/dev/null || echo unknown)"
	-scripts/install_packages.sh; echo $$? > $(SIGNOFF_STEPS_DIR)/packages.status
	-$(MAKE) kit synth final; echo $$? > $(SIGNOFF_STEPS_DIR)/build.status
	-signoff run signoff/$(TOP).toml $(SIGNOFF_MODE) $(SIGNOFF_RUN_ARGS) > $(SIGNOFF_STEPS_DIR)/signoff.log 2>&1; \
	    status=$$?; tail -1 $(SIGNOFF_STEPS_DIR)/signoff.log; \
	    [ $$status = 0 ] && tail -1 $(SIGNOFF_STEPS_DIR)/signoff.log | grep -q '^SIGNOFF PASS\b'; \
	    echo $$? > $(SIGNOFF_STEPS_DIR)/signoff.status
	-$(MAKE) views; echo $$? > $(SIGNOFF_STEPS_DIR)/views.status
	-$(MAKE) views-case; echo $$? > $(SIGNOFF_STEPS_DIR)/views_case.status
	-$(MAKE) clock-insertion; echo $$? > $(SIGNOFF_STEPS_DIR)/clock_insertion.status
	-$(MAKE) scan-flush; echo $$? > $(SIGNOFF_STEPS_DIR)/scan_flush.status
	-$(MAKE) reset-xcheck; echo $$? > $(SIGNOFF_STEPS_DIR)/reset_xcheck.status
	-$(MAKE) reset-order-xcheck; echo $$? > $(SIGNOFF_STEPS_DIR)/reset_order_xcheck.status
	-$(MAKE) memory-clock; echo $$? > $(SIGNOFF_STEPS_DIR)/memory_clock.status
	-tclsh scripts/check_slvt_share.tcl $(SIGNED_DIR)/$(TOP).def; echo $$? > $(SIGNOFF_STEPS_DIR)/slvt_share.status
	-$(MAKE) layout-check; echo $$? > $(SIGNOFF_STEPS_DIR)/floorplan.status
	-$(MAKE) routed-check; echo $$? > $(SIGNOFF_STEPS_DIR)/routed.status
	-tclsh scripts/check_withdrawn_macro.tcl $(SYNTH_DIR)/$(TOP).v $(SIGNED_PLACED_DEF) $(SIGNED_DIR)/$(TOP).def; \
	    echo $$? > $(SIGNOFF_STEPS_DIR)/withdrawn_macro.status
	-$(MAKE) model; echo $$? > $(SIGNOFF_STEPS_DIR)/model.status
	-$(MAKE) spares-check; echo $$? > $(SIGNOFF_STEPS_DIR)/spares.status
	-$(MAKE) port-buffers-check; echo $$? > $(SIGNOFF_STEPS_DIR)/port_buffers.status
	@passed=0; failed=0; for step in $(SIGNOFF_STEPS); do \
	    if [ "$$(cat $(SIGNOFF_STEPS_DIR)/$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed+1)); \
	    else failed=$$((failed+1)); echo "signoff: $$step failed"; fi; done; \
	    echo "signoff: $$passed passed, $$failed failed"; [ $$failed = 0 ]
