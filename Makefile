# ============================================================================
# Makefile : build, check and sign-off of the bridge
# ============================================================================

SHELL  := /bin/bash
LEVELS := iotlb_slice iotlb_top
JOBS   ?= 4

# Tool commands and the flow's stages
-include tools/tools.mk
-include flow/flow.mk
-include scripts/checks.mk
-include scripts/eco_checks.mk
-include scripts/hold_tree.mk
-include flow/handoff.mk
-include flow/eco.mk

.PHONY: ci ci-runs function function-eco mutants ci-flow ci-early ci-bad-inputs model signoff build-all build-eco

# ============================================================================
# Function: lock, design, bench and coverage of both levels
# ============================================================================
FUNCTION_CHECKS ?= lock,design,bench,coverage

# One part of a level's sign-off in a folder of its own
#   $(1) configuration (shell word), $(2) threads, $(3) checks, $(4) folder suffix
signoff_part = signoff run signoff/$(1).toml -j $(2) --only $(3) --out build/signoff/$(1).$(4)

function:
	@set -e; for level in $(LEVELS); do \
	  $(call signoff_part,$$level,$(JOBS),$(FUNCTION_CHECKS),function); \
	done

# The same checks on the ECO revision, from the patched RTL copies
function-eco: eco-rtl
	@set -e; for level in $(LEVELS); do \
	  $(call signoff_part,$${level}_eco,$(JOBS),$(FUNCTION_CHECKS),function); \
	done

# ============================================================================
# Protocol models, outside CI
# ============================================================================
model:
	$(MAKE) -C model

# Mutants of both levels, drawn over the RTL and caught by the bench
mutants:
	@set -e; for level in $(LEVELS); do \
	  $(call signoff_part,$$level,$(JOBS),mutants,mutants); \
	done

# ============================================================================
# Slice flow through global placement, its proof and the early checks
# ============================================================================
ci-flow: synth-slice slice-gpl slice-gate floorplan-check equiv-slice-gpl

ci-early: ci-flow synth-top slice-lef
	signoff run signoff/iotlb_slice.toml -j $(JOBS) --early build/flow/iotlb_slice/4_gpl.def --out build/signoff/iotlb_slice.early
	signoff run signoff/iotlb_top.toml -j $(JOBS) --early build/synth/iotlb_top/synth.v --out build/signoff/iotlb_top.early

# Each of the project's own checks fails on its bad input
ci-bad-inputs:
	$(MAKE) slice-gate-bad floorplan-check-bad checks-bad

# ============================================================================
# Whole sign-off, outside CI: both revisions to GDS, the command, own checks
# ============================================================================
build-all: synth-slice slice-route slice-gds slice-lef slice-views synth-top top-gds

# The ECO revision: patched RTL copies, then the ECO stages on the routed base
build-eco: build-all eco-rtl slice-eco top-eco

# Every part runs, so that one report shows all misses; make fails at the end.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves it.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 12

# The sub-make stands on a line of its own, since make -n runs every line
# that names it: a dry run would otherwise start the sign-off runs.
SIGNOFF_STATUS := build/signoff/make_signoff.status

# The ECO revision is built after the base, and a failure there fails make
# at the end without stopping the base's runs. Each revision's slice runs
# first, since its top's levels check reads the slice's run. The two
# revisions run side by side at half the cores each, and the flat timing of
# both beside their tops' runs on the cores left over.
FLAT_CHECKS     := flat-timing boundary-correlation flat-timing-eco boundary-correlation-eco
SIGNOFF_CHECKS   = $(filter-out $(FLAT_CHECKS),$(CHECKS) $(CHECKS_BAD) $(ECO_CHECKS) $(if $(filter 1,$(TOP_HOLD_RECOVERY)),$(RECOVERY_CHECKS)))
FLAT_THREADS    ?= 3

# Named through a variable, so that make -n does not start this line
FLAT_MAKE = $(MAKE) --no-print-directory
signoff: build-all
	@mkdir -p $(dir $(SIGNOFF_STATUS)); echo 0 > $(SIGNOFF_STATUS)
	$(MAKE) build-eco || echo 1 > $(SIGNOFF_STATUS)
	@half=$$(( $(SIGNOFF_JOBS) / 2 )); \
	{ signoff run signoff/iotlb_slice.toml -j $$half $(SIGNOFF_FLAGS) > build/signoff/iotlb_slice.log 2>&1 \
	    || echo 1 > $(SIGNOFF_STATUS); } & \
	{ sleep 60; signoff run signoff/iotlb_slice_eco.toml -j $$half $(SIGNOFF_FLAGS) > build/signoff/iotlb_slice_eco.log 2>&1 \
	    || echo 1 > $(SIGNOFF_STATUS); } & \
	wait; tail -n 3 build/signoff/iotlb_slice.log build/signoff/iotlb_slice_eco.log; \
	{ $(FLAT_MAKE) -k $(FLAT_CHECKS) CHECK_THREADS=$(FLAT_THREADS) > build/signoff/flat_checks.log 2>&1 \
	    || echo 1 > $(SIGNOFF_STATUS); } & \
	{ signoff run signoff/iotlb_top.toml -j $$half $(SIGNOFF_FLAGS) > build/signoff/iotlb_top.log 2>&1 \
	    || echo 1 > $(SIGNOFF_STATUS); } & \
	{ sleep 60; signoff run signoff/iotlb_top_eco.toml -j $$half $(SIGNOFF_FLAGS) > build/signoff/iotlb_top_eco.log 2>&1 \
	    || echo 1 > $(SIGNOFF_STATUS); } & \
	wait; tail -n 3 build/signoff/iotlb_top.log build/signoff/iotlb_top_eco.log; \
	grep -E "^(PASS|FAIL)|: (PASS|FAIL)$$" build/signoff/flat_checks.log
	$(MAKE) -k $(SIGNOFF_CHECKS) || echo 1 > $(SIGNOFF_STATUS)
	@exit $$(cat $(SIGNOFF_STATUS))

# Own checks of the ECO revision: grid, macros, moves and new flip-flops
# against the base, scan shift, the drop of both levels, and the bad inputs
# (the slice patch's gate bar among them)
ECO_CHECKS := eco-check eco-scan-shift ir-split-eco flat-timing-eco boundary-correlation-eco eco-check-bad eco-patch-bad

.PHONY: eco-checks
eco-checks: $(ECO_CHECKS)

# ============================================================================
# Continuous integration
# ============================================================================
# The six sign-off runs of CI (function of four levels, mutants of the two
# base levels) run side by side at CI_JOBS threads each, beside the flow's
# checks; each run writes a log of its own, printed when all have ended,
# and any failure fails make at the end.
CI_JOBS ?= 2
CI_LOGS := build/signoff/ci

ci-runs: eco-rtl
	@mkdir -p $(CI_LOGS); pids=""; \
	for level in $(LEVELS); do \
	  $(call signoff_part,$$level,$(CI_JOBS),$(FUNCTION_CHECKS),function) \
	    > $(CI_LOGS)/$$level.function.log 2>&1 & pids="$$pids $$!"; \
	  $(call signoff_part,$${level}_eco,$(CI_JOBS),$(FUNCTION_CHECKS),function) \
	    > $(CI_LOGS)/$${level}_eco.function.log 2>&1 & pids="$$pids $$!"; \
	  $(call signoff_part,$$level,$(CI_JOBS),mutants,mutants) \
	    > $(CI_LOGS)/$$level.mutants.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for log in $(CI_LOGS)/*.log; do echo "== $$log"; cat $$log; done; \
	exit $$status

ci:
	@mkdir -p $(CI_LOGS); rm -f $(CI_LOGS)/runs.status; \
	{ $(MAKE) --no-print-directory ci-runs > $(CI_LOGS)/runs.out 2>&1; echo $$? > $(CI_LOGS)/runs.status; } & \
	runs=$$!; \
	$(MAKE) --no-print-directory ci-flow ci-early ci-bad-inputs; checks=$$?; \
	wait $$runs; cat $(CI_LOGS)/runs.out; \
	runs_status=$$(cat $(CI_LOGS)/runs.status 2>/dev/null || echo 1); \
	echo "ci: sign-off runs exit $$runs_status, flow checks exit $$checks"; \
	test "$$runs_status" = 0 && test "$$checks" = 0
