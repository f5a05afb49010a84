# ============================================================================
# Makefile : build and run the miss-tracker Murphi models
# ============================================================================

BUILD    ?= ../build/model
RUMUR    ?= rumur
CC       ?= gcc
THREADS  ?= 2
LIMIT    ?= 300

RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection stuck
CFLAGS      = -std=gnu11 -O2 -mcx16
LDLIBS      = -lpthread

# ============================================================================
# Runs
# ============================================================================
# Each passing run must end with no error inside the time limit and reach
# every cover point. Each failing run turns one rule off and must find its
# counterexample.
PASS_RUNS = messages messages_base pipeline pipeline_design
FAIL_RUNS = messages_no_STALE_REWALK messages_no_STALE_FLAGS messages_no_ECO_WAIT \
            pipeline_no_FILL_COMPARE pipeline_no_FILL_COMPARE_L3 \
            pipeline_no_STALE_LOOKUPS pipeline_no_STALE_REWALK \
            pipeline_no_FREE_AFTER_READ pipeline_no_WRITE_BYPASS \
            pipeline_no_WRITE_MACRO_RULE

.PHONY: all pass fail clean
.SECONDARY:

all: pass fail

pass: $(PASS_RUNS:%=$(BUILD)/%.pass)

fail: $(FAIL_RUNS:%=$(BUILD)/%.fail)

# ============================================================================
# Model variants
# ============================================================================
$(BUILD)/messages.m: messages.m
	@mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/pipeline.m: pipeline.m
	@mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/messages_base.m: messages.m
	@mkdir -p $(BUILD)
	sed -E 's/^(  ECO +): true;/\1: false;/; s/^(  ECO_WAIT +): true;/\1: false;/' $< > $@
	grep -Eq '^  ECO +: false;' $@
	grep -Eq '^  ECO_WAIT +: false;' $@

$(BUILD)/pipeline_design.m: pipeline.m
	@mkdir -p $(BUILD)
	sed -E 's/^(  DESIGN_SEQUENCER +): false;/\1: true;/' $< > $@
	grep -Eq '^  DESIGN_SEQUENCER +: true;' $@

# A variant turns exactly one switch off, and the build stops if the switch
# is not found.
$(BUILD)/messages_no_%.m: messages.m
	@mkdir -p $(BUILD)
	sed -E 's/^(  $* +): true;/\1: false;/' $< > $@
	grep -Eq '^  $* +: false;' $@

$(BUILD)/pipeline_no_%.m: pipeline.m
	@mkdir -p $(BUILD)
	sed -E 's/^(  $* +): true;/\1: false;/' $< > $@
	grep -Eq '^  $* +: false;' $@

# ============================================================================
# Checker build
# ============================================================================
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.checker: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

# ============================================================================
# Checker runs
# ============================================================================
$(BUILD)/%.pass: $(BUILD)/%.checker
	@rm -f $@
	start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	  echo "wall $$(( $$(date +%s) - start )) s"; \
	  grep -E '^\s+[0-9]+ states,' $(BUILD)/$*.log; \
	  grep 'cover "' $(BUILD)/$*.log; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	    echo "FAIL $*: exit $$status, see $(BUILD)/$*.log"; exit 1; fi; \
	  if grep -q 'hit 0 times' $(BUILD)/$*.log; then \
	    echo "FAIL $*: a cover point was never reached"; exit 1; fi
	@echo "PASS $*" | tee $@

$(BUILD)/%.fail: $(BUILD)/%.checker
	@rm -f $@
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	  grep -A2 'error trace for' $(BUILD)/$*.log | tail -1; \
	  if [ $$status -ne 1 ] || ! grep -q '1 error(s) found' $(BUILD)/$*.log; then \
	    echo "FAIL $*: counterexample not found (exit $$status)"; exit 1; fi
	@echo "PASS $* (counterexample found as expected)" | tee $@

clean:
	rm -rf $(BUILD)
