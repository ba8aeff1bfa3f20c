# SIMULATION

BENCH_DIR = $(BUILD)/bench
BENCH_TOP = lyrebird_sch_tb
BENCH_PERIOD = +period_ns=0.9375
BENCH_THREADS = 4

# The bench needs the memory model and its fault hook ahead of the RTL, and
# models of the kit cells that the RTL instantiates, which sign-off brings from Liberty itself.
BENCH_FILES = models/fakeregfile_fault_pkg.sv models/fakeregfile_64x64.sv tb/cell_models.sv \
    $(BENCH_KIT_CELLS) $(RTL_FILES) tb/sch_model_pkg.sv tb/dram_checker.sv tb/lyrebird_sch_tb.sv \
    tb/refill_probe.sv

# The refill probe is bound into every queue memory. Sign-off's bench is built without it, since
# it looks inside the design, and each run here asks the bench to insist on it.
BENCH_PROBE = +refill_probe

# The kit's Verilog has RVT cells only. The reset bypass cell is taken from it at run time under its
# LVT name, which has the same function.
BENCH_KIT_CELLS = $(BENCH_DIR)/kit_cells.v
KIT_CELL_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v

$(BENCH_KIT_CELLS): $(KIT_CELL_VERILOG)
	mkdir -p $(BENCH_DIR)
	sed -n '/^module AO21x1_ASAP7_75t_R /,/^endmodule/p' $< | sed 's/^module AO21x1_ASAP7_75t_R /module AO21x1_ASAP7_75t_L /' > $@.tmp
	grep -q '^module AO21x1_ASAP7_75t_L ' $@.tmp && grep -q '^endmodule' $@.tmp
	mv $@.tmp $@

# One entry per run, with ':' between plusargs and '+' between the tests of a run.
BENCH_RUNS = test=workload test=overload test=latency+parity test=random \
    test=sch_reset test=cfg_reset test=registers test=quantum+aged_phase test=ordering+single_port_rate \
    test=refresh test=bank_groups test=rotation+batch_gap

.PHONY: bench bench-build bench-four-state

bench-build: $(BENCH_KIT_CELLS)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
	    --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator $(BENCH_FILES) \
	    > $(BENCH_DIR)/build.log 2>&1 || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

# A run passes when its last line is BENCH PASS and no line says BENCH FAIL.
# Verilator's own closing lines start with '- ' and are left out of the test.
bench: bench-build
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    args=$$(echo $$run | sed 's/^/+/; s/:/ +/g'); \
	    log=$(BENCH_DIR)/$$(echo $$run | tr '=:' '-_').log; \
	    timeout 120 $(BENCH_DIR)/verilator/V$(BENCH_TOP) $$args $(BENCH_PROBE) $(BENCH_PERIOD) +verilator+quiet \
	        > $$log 2>&1; \
	    if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	        echo "pass  $$run"; \
	    else \
	        echo "FAIL  $$run  ($$log)"; failed=1; \
	    fi; \
	    grep '^FIGURE' $$log || true; \
	done; \
	exit $$failed

# The same runs in Poppy, four-state, which compiles and runs in one call.
bench-four-state: $(BENCH_KIT_CELLS)
	mkdir -p $(BENCH_DIR)/poppy
	printf '%s\n' $(BENCH_FILES) > $(BENCH_DIR)/poppy/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    args=$$(echo $$run | sed 's/^/+/; s/:/ +/g'); \
	    log=$(BENCH_DIR)/poppy/$$(echo $$run | tr '=:' '-_').log; \
	    timeout 300 poppy sim -f $(BENCH_DIR)/poppy/files.f --top $(BENCH_TOP) --seed 1 \
	        --threads $(BENCH_THREADS) $$args $(BENCH_PROBE) $(BENCH_PERIOD) > $$log 2>&1; \
	    if [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	        echo "pass  $$run"; \
	    else \
	        echo "FAIL  $$run  ($$log)"; failed=1; \
	    fi; \
	done; \
	exit $$failed

# MEMORY CLOCK CHECK
# The probe is bound into every queue memory beside the refill probe. It reports each memory's accesses
# out of reset and fails any memory clock edge whose port enable is low, and any pin whose edges do not
# match its enabled cycles one for one.
MEMORY_CLOCK_DIR = $(BUILD)/memory_clock
MEMORY_CLOCK_FILES = $(BENCH_FILES) tests/memory_clock_probe.sv
MEMORY_CLOCK_CASE_DIR = $(BUILD)/memory_clock_case
MEMORY_CLOCK_CASE_FILES = $(patsubst rtl/sch_memory.sv,$(MEMORY_CLOCK_CASE_DIR)/sch_memory.sv,$(MEMORY_CLOCK_FILES))

# Build folder, then sources
define memory_clock_build
	mkdir -p $(1)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
	    --top-module $(BENCH_TOP) -Mdir $(1)/verilator $(2) \
	    > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# The bench's own verdict is not used. A run's log is complete when the simulator exited 0 and holds
# exactly one report line for each of the eight memories and no other probe line. A complete log then
# passes on eight pass lines and no failure line, and fails on any failure line. Anything else, such as
# a probe that was not bound or a run that stopped before its final blocks, is incomplete.
MEMORY_CLOCK_VERDICT = verdict() { \
    log=$$1; status=$$2; \
    report='^MEMORY g_memory\[[0-7]\] cycles [0-9]+ writes [0-9]+ reads [0-9]+$$'; \
    reports=$$(grep -Ec "$$report" $$log); \
    memories=$$(grep -E "$$report" $$log | cut -d' ' -f2 | sort -u | wc -l); \
    passes=$$(grep -E '^MEMORY CLOCK PASS g_memory\[[0-7]\] ' $$log | cut -d' ' -f4 | sort -u | wc -l); \
    unread=$$(grep '^MEMORY' $$log | grep -Evc "$$report|^MEMORY CLOCK (PASS|FAIL) g_memory\[[0-7]\] "); \
    if [ "$$status" != 0 ] || [ "$$reports" != 8 ] || [ "$$memories" != 8 ] || [ "$$unread" != 0 ]; then \
        echo incomplete; \
    elif grep -q '^MEMORY CLOCK FAIL ' $$log; then \
        echo fail; \
    elif [ "$$passes" = 8 ]; then \
        echo pass; \
    else \
        echo incomplete; \
    fi; }

.PHONY: memory-clock memory-clock-case

memory-clock: $(BENCH_KIT_CELLS)
	$(call memory_clock_build,$(MEMORY_CLOCK_DIR),$(MEMORY_CLOCK_FILES))
	@$(MEMORY_CLOCK_VERDICT); \
	failed=0; \
	for run in $(BENCH_RUNS); do \
	    args=$$(echo $$run | sed 's/^/+/; s/:/ +/g'); \
	    log=$(MEMORY_CLOCK_DIR)/$$(echo $$run | tr '=:' '-_').log; \
	    timeout 120 $(MEMORY_CLOCK_DIR)/verilator/V$(BENCH_TOP) $$args $(BENCH_PROBE) $(BENCH_PERIOD) \
	        +verilator+quiet > $$log 2>&1; \
	    status=$$?; \
	    result=$$(verdict $$log $$status); \
	    if [ $$result = pass ]; then \
	        echo "pass  $$run"; \
	    else \
	        echo "FAIL  $$run  ($$result, $$log)"; failed=1; \
	        grep -E '^MEMORY CLOCK FAIL .*: [0-9]+ edges' $$log | head -4; \
	    fi; \
	done; \
	echo "accesses of test=workload out of reset"; \
	grep '^MEMORY g_memory' $(MEMORY_CLOCK_DIR)/test-workload.log | \
	    awk '{ print; cycles += $$4; writes += $$6; reads += $$8 } \
	        END { print "MEMORY total cycles " cycles " writes " writes " reads " reads }'; \
	exit $$failed

# The write gate's enable tied high clocks wclk every cycle. The bench cannot see it, since the memory
# still writes only with wen_in, so the probe alone must fail the run and blame wclk alone.
memory-clock-case: $(BENCH_KIT_CELLS)
	mkdir -p $(MEMORY_CLOCK_CASE_DIR)
	sed -f tests/cases/memory_clock_enable_tied_high.sed rtl/sch_memory.sv > $(MEMORY_CLOCK_CASE_DIR)/sch_memory.sv
	! cmp -s rtl/sch_memory.sv $(MEMORY_CLOCK_CASE_DIR)/sch_memory.sv
	$(call memory_clock_build,$(MEMORY_CLOCK_CASE_DIR),$(MEMORY_CLOCK_CASE_FILES))
	@$(MEMORY_CLOCK_VERDICT); \
	log=$(MEMORY_CLOCK_CASE_DIR)/test-workload.log; \
	timeout 120 $(MEMORY_CLOCK_CASE_DIR)/verilator/V$(BENCH_TOP) +test=workload $(BENCH_PROBE) $(BENCH_PERIOD) \
	    +verilator+quiet > $$log 2>&1; \
	status=$$?; \
	result=$$(verdict $$log $$status); \
	grep -E '^MEMORY CLOCK FAIL .*: [0-9]+ edges' $$log; \
	if [ $$result = fail ] && grep -q '^MEMORY CLOCK FAIL g_memory\[[0-7]\] wclk' $$log && \
	    ! grep -q '^MEMORY CLOCK FAIL g_memory\[[0-7]\] rclk' $$log; then \
	    echo "pass  the probe failed the run on wclk"; \
	else \
	    echo "FAIL  the probe did not fail the run on wclk alone ($$result, $$log)"; exit 1; \
	fi

# CLOCK GATE ACTIVITY
# The workload run in the four-state simulator, with probes bound into every clock gate and into the
# larger ungated register groups. The probes print from final blocks, after the bench's closing line,
# which the pass test therefore looks past. The netlist table then takes the figures from the log.
ACTIVITY_DIR = $(BUILD)/activity
ACTIVITY_FILES = $(BENCH_FILES) tests/clock_gate_activity.sv

.PHONY: clock-gate-activity clock-gate-groups-case

# The synthesis include comes after this one, so the netlist is looked for in the recipe.
clock-gate-activity: $(BENCH_KIT_CELLS)
	test -f $(SYNTH_DIR)/$(TOP).v || { echo "clock-gate-activity: no netlist, run make synth"; exit 1; }
	mkdir -p $(ACTIVITY_DIR)
	printf '%s\n' $(ACTIVITY_FILES) > $(ACTIVITY_DIR)/files.f
	timeout 300 poppy sim -f $(ACTIVITY_DIR)/files.f --top $(BENCH_TOP) --seed 1 --threads $(BENCH_THREADS) \
	    +test=workload $(BENCH_PROBE) $(BENCH_PERIOD) > $(ACTIVITY_DIR)/workload.log 2>&1 \
	    || { tail -20 $(ACTIVITY_DIR)/workload.log; exit 1; }
	test "$$(grep -vE '^(ACTIVITY|PROPOSAL|MEASURED) ' $(ACTIVITY_DIR)/workload.log | tail -1)" = "BENCH PASS"
	! grep -q 'BENCH FAIL' $(ACTIVITY_DIR)/workload.log
	grep -E '^(FIGURE|MEASURED)' $(ACTIVITY_DIR)/workload.log
	tclsh scripts/clock_gate_groups.tcl $(SYNTH_DIR)/$(TOP).v $(ACTIVITY_DIR)/workload.log \
	    > $(ACTIVITY_DIR)/clock_gates.txt
	grep '^PROPOSAL' $(ACTIVITY_DIR)/workload.log > $(ACTIVITY_DIR)/proposals.txt
	@echo "tables in $(ACTIVITY_DIR)/clock_gates.txt, proposed enables in $(ACTIVITY_DIR)/proposals.txt"

# The table must fail on a cut netlist, on one without gates or flops, and on a log that misses a gate.
CLOCK_GATE_CASE_DIR = $(BUILD)/activity/cases

clock-gate-groups-case:
	test -f $(SYNTH_DIR)/$(TOP).v && test -f $(ACTIVITY_DIR)/workload.log \
	    || { echo "clock-gate-groups-case: run make synth and make clock-gate-activity first"; exit 1; }
	mkdir -p $(CLOCK_GATE_CASE_DIR)
	sed -f tests/cases/clock_gate_groups_truncated.sed $(SYNTH_DIR)/$(TOP).v > $(CLOCK_GATE_CASE_DIR)/truncated.v
	! tclsh scripts/clock_gate_groups.tcl $(CLOCK_GATE_CASE_DIR)/truncated.v > /dev/null 2> $(CLOCK_GATE_CASE_DIR)/truncated.err
	grep 'cannot read' $(CLOCK_GATE_CASE_DIR)/truncated.err
	sed -f tests/cases/clock_gate_groups_no_gates.sed $(SYNTH_DIR)/$(TOP).v > $(CLOCK_GATE_CASE_DIR)/no_gates.v
	! tclsh scripts/clock_gate_groups.tcl $(CLOCK_GATE_CASE_DIR)/no_gates.v > /dev/null 2> $(CLOCK_GATE_CASE_DIR)/no_gates.err
	grep 'no clock gate found' $(CLOCK_GATE_CASE_DIR)/no_gates.err
	sed -f tests/cases/clock_gate_groups_no_flops.sed $(SYNTH_DIR)/$(TOP).v > $(CLOCK_GATE_CASE_DIR)/no_flops.v
	! tclsh scripts/clock_gate_groups.tcl $(CLOCK_GATE_CASE_DIR)/no_flops.v > /dev/null 2> $(CLOCK_GATE_CASE_DIR)/no_flops.err
	grep 'no flop found' $(CLOCK_GATE_CASE_DIR)/no_flops.err
	sed -f tests/cases/clock_gate_groups_missing_gate.sed $(ACTIVITY_DIR)/workload.log > $(CLOCK_GATE_CASE_DIR)/missing_gate.log
	! tclsh scripts/clock_gate_groups.tcl $(SYNTH_DIR)/$(TOP).v $(CLOCK_GATE_CASE_DIR)/missing_gate.log \
	    > /dev/null 2> $(CLOCK_GATE_CASE_DIR)/missing_gate.err
	grep 'no activity for clock gate u_shadow.u_shadow_gate.u_icg' $(CLOCK_GATE_CASE_DIR)/missing_gate.err

# ID WRITE CASE
# A copy of the RTL whose register block loads ID from a write to its number. The registers run must
# fail on it at the ID check after a write, while the reads of ID before any write pass.
ID_WRITE_CASE_DIR = $(BUILD)/id_write_case
ID_WRITE_CASE_FILES = $(patsubst rtl/%,$(ID_WRITE_CASE_DIR)/rtl/%,$(BENCH_FILES))

.PHONY: bench-id-write-case

bench-id-write-case: $(BENCH_KIT_CELLS)
	rm -rf $(ID_WRITE_CASE_DIR)
	mkdir -p $(ID_WRITE_CASE_DIR)
	cp -r rtl $(ID_WRITE_CASE_DIR)/rtl
	sed -f tests/cases/id_register_written.sed rtl/sch_registers.sv > $(ID_WRITE_CASE_DIR)/rtl/sch_registers.sv
	grep -q 'read_value = {12.d0, id_written};' $(ID_WRITE_CASE_DIR)/rtl/sch_registers.sv
	grep -q 'id_written <= reg_wdata' $(ID_WRITE_CASE_DIR)/rtl/sch_registers.sv
	$(call memory_clock_build,$(ID_WRITE_CASE_DIR),$(ID_WRITE_CASE_FILES))
	@log=$(ID_WRITE_CASE_DIR)/test-registers.log; \
	timeout 120 $(ID_WRITE_CASE_DIR)/verilator/V$(BENCH_TOP) +test=registers $(BENCH_PROBE) $(BENCH_PERIOD) \
	    +verilator+quiet > $$log 2>&1; \
	grep 'BENCH FAIL.*ID' $$log | head -6; \
	if [ "$$(grep -v '^- ' $$log | tail -1)" != "BENCH PASS" ] && grep -q 'BENCH FAIL.*ID after a write' $$log && \
	    ! grep -q 'BENCH FAIL.*\(ID after reset\|both resets: first read\)' $$log; then \
	    echo "pass  the registers run failed on the written ID alone"; \
	else \
	    echo "FAIL  the registers run did not fail on the written ID alone ($$log)"; exit 1; \
	fi

# ROUND-ROBIN BENCH
# tests/rotation_groups_tb.sv, sign-off's extra bench, built and run on its own. Its case builds it on a copy
# of the RTL whose arbiter takes a group's last grant from the wrong slice of the grant vector (bits 3g
# upwards for group g), which in groups 1 to 3 makes the pointer skip the bank after the last grant. The
# run must fail there at a held bank's wait for banks 5, 7, 10, 11, 13, 14 and 15, the held banks that
# are passed over for as long as the streamed bank has a request, and at no bank of group 0, which the
# case does not change.
ROTATION_TOP = rotation_groups_tb
ROTATION_DIR = $(BUILD)/rotation_groups
ROTATION_FILES = models/fakeregfile_fault_pkg.sv models/fakeregfile_64x64.sv tb/cell_models.sv \
    $(BENCH_KIT_CELLS) $(RTL_FILES) tb/sch_model_pkg.sv tb/dram_checker.sv tests/rotation_groups_tb.sv
ROTATION_CASE_DIR = $(BUILD)/rotation_case
ROTATION_CASE_FILES = $(patsubst rtl/%,$(ROTATION_CASE_DIR)/rtl/%,$(ROTATION_FILES))
ROTATION_CASE_BANKS = 5 7 10 11 13 14 15

# rotation_build DIR, FILES
define rotation_build
	mkdir -p $(1)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
	    --top-module $(ROTATION_TOP) -Mdir $(1)/verilator $(2) \
	    > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

.PHONY: bench-rotation-groups bench-rotation-case

bench-rotation-groups: $(BENCH_KIT_CELLS)
	$(call rotation_build,$(ROTATION_DIR),$(ROTATION_FILES))
	@log=$(ROTATION_DIR)/test-rotation_groups.log; \
	timeout 120 $(ROTATION_DIR)/verilator/V$(ROTATION_TOP) +test=rotation_groups $(BENCH_PERIOD) +verilator+quiet \
	    > $$log 2>&1; \
	grep -E '^(bank .* held|FIGURE)' $$log; \
	if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "pass  test=rotation_groups"; \
	else \
	    echo "FAIL  test=rotation_groups ($$log)"; exit 1; \
	fi

bench-rotation-case: $(BENCH_KIT_CELLS)
	rm -rf $(ROTATION_CASE_DIR)
	mkdir -p $(ROTATION_CASE_DIR)
	cp -r rtl $(ROTATION_CASE_DIR)/rtl
	sed -f tests/cases/arbiter_group_pointer_slice.sed rtl/sch_arbiter.sv > $(ROTATION_CASE_DIR)/rtl/sch_arbiter.sv
	test "$$(diff rtl/sch_arbiter.sv $(ROTATION_CASE_DIR)/rtl/sch_arbiter.sv | grep -c '^>')" = 1
	grep -q 'last_granted\[4 \* g +: 4\] <= chosen\[3 \* g +: 4\];' $(ROTATION_CASE_DIR)/rtl/sch_arbiter.sv
	$(call rotation_build,$(ROTATION_CASE_DIR),$(ROTATION_CASE_FILES))
	@log=$(ROTATION_CASE_DIR)/test-rotation_groups.log; \
	timeout 120 $(ROTATION_CASE_DIR)/verilator/V$(ROTATION_TOP) +test=rotation_groups $(BENCH_PERIOD) \
	    +verilator+quiet > $$log 2>&1; \
	grep 'BENCH FAIL.*request 0 waited' $$log; \
	failed=0; \
	for bank in $(ROTATION_CASE_BANKS); do \
	    grep -q "BENCH FAIL.*: bank $$bank held: request 0 waited" $$log \
	        || { echo "FAIL  the run did not fail on the first held request of bank $$bank ($$log)"; failed=1; }; \
	done; \
	if grep -q 'BENCH FAIL.*: bank [0-3] held' $$log; then \
	    echo "FAIL  the run failed in bank group 0, which the case does not change ($$log)"; failed=1; \
	fi; \
	if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then \
	    echo "FAIL  the run passed ($$log)"; failed=1; \
	fi; \
	[ $$failed = 0 ] && echo "pass  test=rotation_groups failed at the held banks $(ROTATION_CASE_BANKS)"

# CROSSING RESET CHECK
# A testbench of its own resets sch_clk alone at swept offsets from a commit acknowledge and from a
# snapshot request, and in chains of three resets across the restart exchange, and checks
# commit_accepted, snapshot_config and snapshot_status at every cfg_clk edge that samples them. The
# cases build the same test on release 3.0's RTL and on the first form of the restart exchange, which
# must each fail it.
CROSSING_DIR = $(BUILD)/crossing
CROSSING_CASE_DIR = $(BUILD)/crossing_case
CROSSING_CASE_COMMIT = $(RELEASE_COMMIT_3.0)
CROSSING_CHAIN_CASE_DIR = $(BUILD)/crossing_chain_case
CROSSING_CHAIN_CASE_COMMIT = 88aa151
CROSSING_RELOAD_CASE_DIR = $(BUILD)/crossing_reload_case
CROSSING_RELOAD_CASE_COMMIT = 9f52758
CROSSING_TOP = crossing_reset_tb
CROSSING_MODELS = models/fakeregfile_fault_pkg.sv models/fakeregfile_64x64.sv tb/cell_models.sv $(BENCH_KIT_CELLS)

# Build folder, then RTL files, then any further options
define crossing_build
	mkdir -p $(1)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) $(3) \
	    --top-module $(CROSSING_TOP) -Mdir $(1)/verilator $(CROSSING_MODELS) $(2) tests/crossing_reset_tb.sv \
	    > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# Case folder, then commit. The RTL files are those of the commit's own file list.
define crossing_sources
	rm -rf $(1)/rtl
	mkdir -p $(1)/rtl
	git show $(2):rtl/files.f > $(1)/rtl/files.f
	for file in $$(grep -v '^\s*#' $(1)/rtl/files.f); do \
	    git show $(2):$$file > $(1)/$$file || exit 1; \
	done
endef

# RTL files of a case folder
crossing_case_files = $$(grep -v '^\s*\#' $(1)/rtl/files.f | sed 's|^|$(1)/|')

# A log is complete when the simulator exited 0 and it holds one summary line for each of the three
# monitors, each with samples and changes seen, and a summary line for each of the seven sweeps. A
# complete log passes on CROSSING PASS as its last line with no violation, mismatch or loop line, and
# fails on CROSSING FAIL with a count. Anything else is incomplete.
CROSSING_VERDICT = verdict() { \
    log=$$1; status=$$2; \
    summary='^CROSSING MONITOR (commit_accepted|snapshot_config|snapshot_status) samples [1-9][0-9]* changes [1-9][0-9]* violations [0-9]+$$'; \
    summaries=$$(grep -Ec "$$summary" $$log); \
    monitors=$$(grep -E "$$summary" $$log | cut -d' ' -f3 | sort -u | wc -l); \
    sweeps=$$(grep -Ec '^(commit|snapshot|chain|reload) sweep at [a-z_]+ [0-9.]+ ns: [1-9][0-9]* points, [1-9][0-9]* samples, [0-9]+ violations' $$log); \
    last=$$(grep -v '^- ' $$log | tail -1); \
    if [ "$$status" != 0 ] || [ "$$summaries" != 3 ] || [ "$$monitors" != 3 ] || [ "$$sweeps" != 7 ]; then \
        echo incomplete; \
    elif [ "$$last" = "CROSSING PASS" ] && ! grep -Eq '^CROSSING (VIOLATION|MISMATCH|LOOP|WATCHDOG) ' $$log; then \
        echo pass; \
    elif echo "$$last" | grep -Eq '^CROSSING FAIL \([1-9][0-9]* violations\)$$'; then \
        echo fail; \
    else \
        echo incomplete; \
    fi; }

CROSSING_RUN = timeout 300 $(1)/verilator/V$(CROSSING_TOP) +verilator+quiet > $(1)/crossing.log 2>&1
CROSSING_SUMMARY = '^(CROSSING (MONITOR|CONSISTENCY|SNAPSHOT LOOP)|(commit|snapshot|chain|reload) sweep at [a-z_]+ [0-9.]+ ns: )'

.PHONY: crossing-reset crossing-reset-case crossing-reset-chain-case crossing-reset-reload-case

crossing-reset: $(BENCH_KIT_CELLS)
	$(call crossing_build,$(CROSSING_DIR),$(RTL_FILES))
	@$(CROSSING_VERDICT); \
	log=$(CROSSING_DIR)/crossing.log; \
	$(call CROSSING_RUN,$(CROSSING_DIR)); \
	status=$$?; \
	result=$$(verdict $$log $$status); \
	grep -E $(CROSSING_SUMMARY) $$log; \
	grep -E '^CROSSING (VIOLATION|MISMATCH|LOOP|WATCHDOG) ' $$log | head -6; \
	if [ $$result = pass ]; then \
	    echo "pass  no sample of a crossing bus changed under its qualifier"; \
	else \
	    echo "FAIL  crossing-reset ($$result, $$log)"; exit 1; \
	fi

# Release 3.0 has no restart exchange, so its chain sweep is timed from the settled flag.
crossing-reset-case: $(BENCH_KIT_CELLS)
	$(call crossing_sources,$(CROSSING_CASE_DIR),$(CROSSING_CASE_COMMIT))
	$(call crossing_build,$(CROSSING_CASE_DIR),$(call crossing_case_files,$(CROSSING_CASE_DIR)),+define+NO_RESTART_EXCHANGE)
	@$(CROSSING_VERDICT); \
	log=$(CROSSING_CASE_DIR)/crossing.log; \
	$(call CROSSING_RUN,$(CROSSING_CASE_DIR)); \
	status=$$?; \
	result=$$(verdict $$log $$status); \
	grep -E $(CROSSING_SUMMARY) $$log; \
	flagged=0; \
	for monitor in commit_accepted snapshot_config snapshot_status; do \
	    count=$$(grep -c "^CROSSING VIOLATION $$monitor " $$log); \
	    echo "$$monitor: $$count violation lines"; \
	    [ $$count -gt 0 ] && flagged=$$((flagged + 1)); \
	done; \
	if [ $$result = fail ] && [ $$flagged = 3 ] && ! grep -q '^CROSSING WATCHDOG' $$log; then \
	    echo "pass  the test failed $(CROSSING_CASE_COMMIT) on every monitor"; \
	else \
	    echo "FAIL  the test did not fail $(CROSSING_CASE_COMMIT) on every monitor ($$result, $$log)"; exit 1; \
	fi

# The first form of the restart exchange cleared restart_req in a reset and passes the single resets.
# The case passes only when the chain sweep itself records a violation.
crossing-reset-chain-case: $(BENCH_KIT_CELLS)
	$(call crossing_sources,$(CROSSING_CHAIN_CASE_DIR),$(CROSSING_CHAIN_CASE_COMMIT))
	$(call crossing_build,$(CROSSING_CHAIN_CASE_DIR),$(call crossing_case_files,$(CROSSING_CHAIN_CASE_DIR)))
	@$(CROSSING_VERDICT); \
	log=$(CROSSING_CHAIN_CASE_DIR)/crossing.log; \
	$(call CROSSING_RUN,$(CROSSING_CHAIN_CASE_DIR)); \
	status=$$?; \
	result=$$(verdict $$log $$status); \
	grep -E $(CROSSING_SUMMARY) $$log; \
	for sweep in commit snapshot chain; do \
	    echo "$$sweep sweep: $$(grep -c "^CROSSING VIOLATION [a-z_]* $$sweep sweep " $$log) violation lines, $$(grep -c "^CROSSING LOOP $$sweep sweep " $$log) loop lines"; \
	done; \
	chained=$$(grep -c '^CROSSING VIOLATION [a-z_]* chain sweep ' $$log); \
	if [ $$result = fail ] && [ $$chained -gt 0 ] && ! grep -q '^CROSSING WATCHDOG' $$log; then \
	    echo "pass  the chain sweep failed $(CROSSING_CHAIN_CASE_COMMIT) with $$chained violations"; \
	else \
	    echo "FAIL  the chain sweep did not fail $(CROSSING_CHAIN_CASE_COMMIT) ($$result, $$log)"; exit 1; \
	fi

# The first form of the restart request's mend raised it within a reset and let the scheduler side drop
# it unanswered where it still saw cfg_running low, after the register side had sampled it. The case
# passes only when the reload sweep itself records a fault.
crossing-reset-reload-case: $(BENCH_KIT_CELLS)
	$(call crossing_sources,$(CROSSING_RELOAD_CASE_DIR),$(CROSSING_RELOAD_CASE_COMMIT))
	$(call crossing_build,$(CROSSING_RELOAD_CASE_DIR),$(call crossing_case_files,$(CROSSING_RELOAD_CASE_DIR)))
	@$(CROSSING_VERDICT); \
	log=$(CROSSING_RELOAD_CASE_DIR)/crossing.log; \
	$(call CROSSING_RUN,$(CROSSING_RELOAD_CASE_DIR)); \
	status=$$?; \
	result=$$(verdict $$log $$status); \
	grep -E $(CROSSING_SUMMARY) $$log; \
	for sweep in commit snapshot chain reload; do \
	    echo "$$sweep sweep: $$(grep -c "^CROSSING VIOLATION [a-z_]* $$sweep sweep " $$log) violation lines, $$(grep -c "^CROSSING LOOP $$sweep sweep " $$log) loop lines"; \
	done; \
	reloaded=$$(grep -Ec '^CROSSING (VIOLATION [a-z_]*|LOOP) reload sweep ' $$log); \
	if [ $$result = fail ] && [ $$reloaded -gt 0 ] && ! grep -q '^CROSSING WATCHDOG' $$log; then \
	    echo "pass  the reload sweep failed $(CROSSING_RELOAD_CASE_COMMIT) with $$reloaded fault lines"; \
	else \
	    echo "FAIL  the reload sweep did not fail $(CROSSING_RELOAD_CASE_COMMIT) ($$result, $$log)"; exit 1; \
	fi

# FIRST ACKNOWLEDGE AFTER A RESET
# A read presented as cfg_rst_n is released, with sch_rst_n released 0 to 7 cfg_clk cycles later in
# steps of 0.1 ns, then with cfg_rst_n alone and a 3 ns sch_rst_n pulse 0 to 120 ns into the reload.
# Every first acknowledge must fall on the edges that the interface gives, 8 to 14 and 8 to 18, and 8 to 23
# with two pulses 20 to 35 ns apart. Last, 377 resets of sch_clk alone, 2 to 100 ns wide and started 0 to
# 100 ns after the last exchange ended, after each of which the restart exchange must end within 60 ns. The
# cases ask for a range that leaves out edge 14, and for an exchange done within 50 ns, which the sweep
# must each fail.
FIRST_ACK_DIR = $(BUILD)/first_ack
FIRST_ACK_RUN = $(FIRST_ACK_DIR)/verilator/Vfirst_ack_sweep_tb +step_ns=0.1 +steps=701 +verilator+quiet

.PHONY: first-ack-sweep first-ack-sweep-case

$(FIRST_ACK_DIR)/verilator/Vfirst_ack_sweep_tb: $(BENCH_KIT_CELLS) tests/first_ack_sweep_tb.sv $(RTL_FILES)
	mkdir -p $(FIRST_ACK_DIR)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
	    --top-module first_ack_sweep_tb -Mdir $(FIRST_ACK_DIR)/verilator $(CROSSING_MODELS) $(RTL_FILES) \
	    tests/first_ack_sweep_tb.sv > $(FIRST_ACK_DIR)/build.log 2>&1 || { tail -20 $(FIRST_ACK_DIR)/build.log; exit 1; }

first-ack-sweep: $(FIRST_ACK_DIR)/verilator/Vfirst_ack_sweep_tb
	timeout 300 $(FIRST_ACK_RUN) > $(FIRST_ACK_DIR)/sweep.log 2>&1
	@grep -o 'after cfg_rst_n: first acknowledge at edge [0-9]*' $(FIRST_ACK_DIR)/sweep.log | sort | uniq -c
	grep -E '^(first acknowledge|restart exchange) after' $(FIRST_ACK_DIR)/sweep.log
	test "$$(grep -v '^- ' $(FIRST_ACK_DIR)/sweep.log | tail -1)" = "SWEEP PASS"
	test "$$(grep -Ec '^sch_rst_n +[0-9.]+ ns after cfg_rst_n: first acknowledge at edge' $(FIRST_ACK_DIR)/sweep.log)" = 701
	test "$$(grep -c '^sch_rst_n pulsed [0-9. ]* ns after cfg_rst_n: first acknowledge at edge' $(FIRST_ACK_DIR)/sweep.log)" = 121
	test "$$(grep -c '^sch_rst_n pulsed .* and .* after cfg_rst_n: first acknowledge at edge' $(FIRST_ACK_DIR)/sweep.log)" = 496
	test "$$(grep -c '^sch_rst_n alone .* wide, .* after the last exchange: exchange done' $(FIRST_ACK_DIR)/sweep.log)" = 377

first-ack-sweep-case: $(FIRST_ACK_DIR)/verilator/Vfirst_ack_sweep_tb
	timeout 300 $(FIRST_ACK_RUN) +last=13 > $(FIRST_ACK_DIR)/case.log 2>&1
	grep -q '^FAIL edge 14 outside 8 to 13' $(FIRST_ACK_DIR)/case.log
	grep -v '^- ' $(FIRST_ACK_DIR)/case.log | tail -1 | grep -q '^SWEEP FAIL'
	timeout 300 $(FIRST_ACK_RUN) +restart_last_ns=50 > $(FIRST_ACK_DIR)/restart_case.log 2>&1
	grep -q '^FAIL exchange done later than 50.0 ns after release' $(FIRST_ACK_DIR)/restart_case.log
	grep -v '^- ' $(FIRST_ACK_DIR)/restart_case.log | tail -1 | grep -q '^SWEEP FAIL'

# ENABLE DURING A DRAIN
# A testbench of its own disables the scheduler after a burst of traffic and commits the enable again 0 to
# 60 sch_clk cycles after the disable's commit is done, then around the end of the drain. It prints the
# commands around each activation and fails on a rule of the interface, among them a command of the
# drain later than two edges after activation. The case limits the drain to the activation edge itself,
# which the sweep must then fail.
DRAIN_DIR = $(BUILD)/drain_activation
DRAIN_RUN = $(DRAIN_DIR)/verilator/Vdrain_activation_tb +verilator+quiet
DRAIN_POINTS = 93

.PHONY: drain-activation drain-activation-case

$(DRAIN_DIR)/verilator/Vdrain_activation_tb: $(BENCH_KIT_CELLS) tb/sch_model_pkg.sv tb/dram_checker.sv \
    tests/drain_activation_tb.sv $(RTL_FILES)
	mkdir -p $(DRAIN_DIR)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
	    --top-module drain_activation_tb -Mdir $(DRAIN_DIR)/verilator $(CROSSING_MODELS) $(RTL_FILES) \
	    tb/sch_model_pkg.sv tb/dram_checker.sv tests/drain_activation_tb.sv \
	    > $(DRAIN_DIR)/build.log 2>&1 || { tail -20 $(DRAIN_DIR)/build.log; exit 1; }

drain-activation: $(DRAIN_DIR)/verilator/Vdrain_activation_tb
	timeout 120 $(DRAIN_RUN) +tail_last=2 > $(DRAIN_DIR)/sweep.log 2>&1
	@grep -E '^(summary|FAIL|BENCH FAIL)' $(DRAIN_DIR)/sweep.log | head -40
	test "$$(grep -c '^point [0-9]* delay [0-9]*: activation at edge' $(DRAIN_DIR)/sweep.log)" = $(DRAIN_POINTS)
	test "$$(grep -v '^- ' $(DRAIN_DIR)/sweep.log | tail -1)" = "DRAIN PASS"
	! grep -q 'BENCH FAIL' $(DRAIN_DIR)/sweep.log

drain-activation-case: $(DRAIN_DIR)/verilator/Vdrain_activation_tb
	timeout 120 $(DRAIN_RUN) +tail_last=0 > $(DRAIN_DIR)/case.log 2>&1
	grep -m 4 '^FAIL point [0-9]*: .* of the drain at activation +[1-9]' $(DRAIN_DIR)/case.log
	grep -v '^- ' $(DRAIN_DIR)/case.log | tail -1 | grep -q '^DRAIN FAIL'

# RESET ORDER CHECK
# Four-state runs from power-up with cfg_rst_n released 0 to 40 cfg_clk edges before sch_rst_n or up to 3
# after it, at both periods and two phases of cfg_clk, and with sch_rst_n released around cfg_clk's first
# edge at four phases, each followed by an enable, a commit and traffic on both ports. Every control output
# and every level of the register crossings must be known after its own reset. The case runs the same
# points on release 3.1's RTL, whose restart_req has no value from power-up, and passes only when every
# point of resets released apart or together fails with restart_req or restart_ack unknown.
RESET_ORDER_DIR = $(BUILD)/reset_order_xcheck
RESET_ORDER_CASE_DIR = $(RESET_ORDER_DIR)/release-3.1
RESET_ORDER_CASE_COMMIT = $(RELEASE_COMMIT_3.1)
RESET_ORDER_SIMULATOR = poppy sim --top reset_order_xcheck_tb --seed 1 --threads 4

.PHONY: reset-order-xcheck reset-order-xcheck-case

reset-order-xcheck:
	XCHECK_SIMULATOR='$(RESET_ORDER_SIMULATOR)' scripts/reset_order_xcheck.sh $(RESET_ORDER_DIR)/tree $(RTL_FILES)

reset-order-xcheck-case:
	$(call crossing_sources,$(RESET_ORDER_CASE_DIR),$(RESET_ORDER_CASE_COMMIT))
	! XCHECK_SIMULATOR='$(RESET_ORDER_SIMULATOR)' scripts/reset_order_xcheck.sh $(RESET_ORDER_CASE_DIR)/run \
	    $(call crossing_case_files,$(RESET_ORDER_CASE_DIR)) > $(RESET_ORDER_CASE_DIR)/run.log 2>&1
	@summary=$(RESET_ORDER_CASE_DIR)/run/summary.txt; \
	grep -E '^(pass|fail|incomplete)  |^point unknowns: |^reset_order_xcheck: ' $(RESET_ORDER_CASE_DIR)/run.log; \
	test -s $$summary || { echo "FAIL  no point ran ($(RESET_ORDER_CASE_DIR)/run.log)"; exit 1; }; \
	points=$$(awk '$$4 !~ /^@/' $$summary | wc -l); \
	failed=0; \
	for log in $$(awk '$$1 == "fail" && $$4 !~ /^@/ { print $$5 }' $$summary); do \
	    grep -Eq ' (restart_req|restart_ack) is unknown$$' $$log && failed=$$((failed + 1)); \
	done; \
	if [ $$points -gt 0 ] && [ $$failed = $$points ]; then \
	    echo "pass  the test failed $(RESET_ORDER_CASE_COMMIT) at all $$points points of resets released apart or together on an unknown restart level"; \
	else \
	    echo "FAIL  the test failed $(RESET_ORDER_CASE_COMMIT) at $$failed of $$points points on an unknown restart level"; \
	    exit 1; \
	fi
