# SIMULATION

BENCH_DIR = $(BUILD)/bench
BENCH_TOP = lyrebird_sch_tb
BENCH_PERIOD = +period_ns=1.25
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
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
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
