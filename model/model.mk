# MURPHI MODELS
# A run passes only when the verifier exits 0 and prints "No error found."
# within MODEL_SECONDS. A missing tool, a crash or a time-out fails.

RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
MODEL_DIR := $(BUILD)/model
MODEL_CFLAGS := -O2 -mcx16 -std=gnu11 -pthread
MODEL_RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off --colour off

# The ordering model drains, so a state with no way back to empty is a
# deadlock. The issue model never stops because refresh keeps it moving, and
# its bound on aged requests stands in for the deadlock check.
MODEL_FLAGS_ordering := --deadlock-detection stuttering
MODEL_FLAGS_issue := --deadlock-detection off

# BROKEN RULE SETS
# Each variant must stop with the error given here.
MODEL_EXPECT_ordering_1 := overlapping request issued ahead of an older one
MODEL_EXPECT_ordering_2 := overlapping request issued ahead of an older one
MODEL_EXPECT_ordering_3 := full window
MODEL_EXPECT_ordering_4 := queue word read and written at one edge
MODEL_EXPECT_ordering_5 := transfer into a full port register
MODEL_EXPECT_ordering_6 := overlapping request issued ahead of an older one
MODEL_EXPECT_issue_1 := granted to a bank\|grant for an empty slot\|does not match its window entry
MODEL_EXPECT_issue_2 := only column commands may stand between ACT-1 and ACT-2
MODEL_EXPECT_issue_3 := column command while the oldest aged request waits for a PRE
MODEL_EXPECT_issue_4 := tWR before PREab
MODEL_EXPECT_issue_5 := tWTR_[SL]
MODEL_EXPECT_issue_6 := only column commands may stand between ACT-1 and ACT-2
MODEL_EXPECT_issue_7 := column command while the oldest aged request waits for a PRE
MODEL_EXPECT_issue_8 := aged request not issued within its bound

# A skid buffer fills only while a window and a queue are full. A stale
# candidate is stopped by tPPD and tCCD_L unless they are 1.
MODEL_SED_ordering_5 := -e 's/^  IN_FLIGHT: 6;/  IN_FLIGHT: 9;/'
MODEL_SED_issue_1 := -e 's/^  T_PPD: 2;/  T_PPD: 1;/'
# An aged batch holds reads back for two cycles after its write, which covers
# tWTR_L of 3, so the broken column rule is shown with tWTR_L of 4.
MODEL_SED_issue_5 := -e 's/^  T_WTR_L: 3;/  T_WTR_L: 4;/'

MODEL_VARIANTS := $(patsubst MODEL_EXPECT_%,%,$(filter MODEL_EXPECT_%,$(.VARIABLES)))
MODEL_VARIANT_STAMPS := $(foreach v,$(subst _,-,$(MODEL_VARIANTS)),$(MODEL_DIR)/variants/$(v).fail)

.PHONY: model model-variants

model: $(MODEL_DIR)/ordering.pass $(MODEL_DIR)/ordering-drain.pass $(MODEL_DIR)/issue.pass

model-variants: $(MODEL_VARIANT_STAMPS)

# RULE SETS OF THE BLOCK
$(MODEL_DIR)/%.pass: model/%.m model/model.mk
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (make packages installs it)"; exit 1; }
	@mkdir -p $(MODEL_DIR)/$*
	@rm -f $@
	$(RUMUR) $(MODEL_RUMUR_FLAGS) $(MODEL_FLAGS_$*) -o $(MODEL_DIR)/$*/$*.c $(CURDIR)/$<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$*/$* $(MODEL_DIR)/$*/$*.c
	@cd $(MODEL_DIR)/$* && { timeout $(MODEL_SECONDS) ./$* > $*.log 2>&1; echo $$? > $*.status; }
	@grep -a -v '^[[:space:]]*thread' $(MODEL_DIR)/$*/$*.log | tail -n 4
	@status=$$(cat $(MODEL_DIR)/$*/$*.status); test "$$status" = 0 \
	  || { echo "model $*: FAIL (exit $$status, 124 is a time-out)"; exit 1; }
	@grep -a -q '^[[:space:]]*No error found' $(MODEL_DIR)/$*/$*.log \
	  || { echo "model $*: FAIL (no verdict in the log)"; exit 1; }
	@echo "model $*: PASS"
	@touch $@

# DRAIN CHECK
$(MODEL_DIR)/ordering-drain.pass: model/ordering.m model/model.mk
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (make packages installs it)"; exit 1; }
	@mkdir -p $(MODEL_DIR)/ordering-drain
	@rm -f $@
	sed -e 's/^  IN_FLIGHT: 6;/  IN_FLIGHT: 5;/' -e 's/^  CHECK_DRAIN: false;/  CHECK_DRAIN: true;/' \
	  model/ordering.m > $(MODEL_DIR)/ordering-drain/ordering-drain.m
	grep -q '^  CHECK_DRAIN: true;' $(MODEL_DIR)/ordering-drain/ordering-drain.m
	$(RUMUR) $(MODEL_RUMUR_FLAGS) $(MODEL_FLAGS_ordering) -o $(MODEL_DIR)/ordering-drain/ordering-drain.c \
	  $(CURDIR)/$(MODEL_DIR)/ordering-drain/ordering-drain.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/ordering-drain/ordering-drain $(MODEL_DIR)/ordering-drain/ordering-drain.c
	@cd $(MODEL_DIR)/ordering-drain && { timeout $(MODEL_SECONDS) ./ordering-drain > ordering-drain.log 2>&1; echo $$? > ordering-drain.status; }
	@grep -a -v '^[[:space:]]*thread' $(MODEL_DIR)/ordering-drain/ordering-drain.log | tail -n 4
	@status=$$(cat $(MODEL_DIR)/ordering-drain/ordering-drain.status); test "$$status" = 0 \
	  || { echo "model ordering-drain: FAIL (exit $$status, 124 is a time-out)"; exit 1; }
	@grep -a -q '^[[:space:]]*No error found' $(MODEL_DIR)/ordering-drain/ordering-drain.log \
	  || { echo "model ordering-drain: FAIL (no verdict in the log)"; exit 1; }
	@echo "model ordering-drain: PASS"
	@touch $@

# VARIANTS
$(MODEL_VARIANT_STAMPS): $(MODEL_DIR)/variants/%.fail: model/ordering.m model/issue.m model/model.mk
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (make packages installs it)"; exit 1; }
	@mkdir -p $(MODEL_DIR)/variants
	@rm -f $@
	sed -e 's/^  VARIANT: 0;/  VARIANT: $(lastword $(subst -, ,$*));/' $(MODEL_SED_$(subst -,_,$*)) \
	  model/$(firstword $(subst -, ,$*)).m > $(MODEL_DIR)/variants/$*.m
	grep -q '^  VARIANT: $(lastword $(subst -, ,$*));' $(MODEL_DIR)/variants/$*.m
	$(RUMUR) $(MODEL_RUMUR_FLAGS) $(MODEL_FLAGS_$(firstword $(subst -, ,$*))) \
	  -o $(MODEL_DIR)/variants/$*.c $(CURDIR)/$(MODEL_DIR)/variants/$*.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/variants/$* $(MODEL_DIR)/variants/$*.c
	@cd $(MODEL_DIR)/variants && { timeout $(MODEL_SECONDS) ./$* > $*.log 2>&1; echo $$? > $*.status; }
	@status=$$(cat $(MODEL_DIR)/variants/$*.status); \
	  test "$$status" != 0 && test "$$status" != 124 \
	  || { echo "model $*: FAIL (broken rule not caught, exit $$status)"; exit 1; }
	@grep -a -q '$(MODEL_EXPECT_$(subst -,_,$*))' $(MODEL_DIR)/variants/$*.log \
	  || { echo "model $*: FAIL (stopped on another error)"; \
	       grep -a -A2 'error trace for' $(MODEL_DIR)/variants/$*.log; exit 1; }
	@echo "model $*: caught"
	@touch $@
