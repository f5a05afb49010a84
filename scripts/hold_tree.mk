# ============================================================================
# hold_tree.mk : hold buffer groups and clock tree of the top
# ============================================================================

# Both scripts run in the top's stage settings and read the database and
# its stage's SPEF, or placement estimates with HOLD_ESTIMATE=placement:
#   make hold-groups HOLD_DB=build/flow/iotlb_top/6_route.odb HOLD_SPEF_DIR=build/flow/iotlb_top HOLD_OUT=DIR
#   make tree-report TREE_DB=build/flow/iotlb_top/6_route.odb TREE_SPEF_DIR=build/flow/iotlb_top TREE_OUT=DIR
# The tree report takes the HOLD_ settings where its own are not given.
HOLD_DB       ?= build/flow/iotlb_top/6_route.odb
HOLD_SPEF_DIR ?= $(dir $(HOLD_DB))
HOLD_ESTIMATE ?=
HOLD_OUT      ?= build/checks/hold_tree
HOLD_THREADS  ?= 4

TREE_DB       ?= $(HOLD_DB)
TREE_SPEF_DIR ?= $(HOLD_SPEF_DIR)
TREE_ESTIMATE ?= $(HOLD_ESTIMATE)
TREE_OUT      ?= $(HOLD_OUT)

# $(1): script, $(2): report name, $(3): variable prefix
define hold_tree_run
	@test -n "$(PNR)" || { echo "$(2): PNR (the router's command) is not set by tools/tools.mk"; exit 1; }
	@mkdir -p $($(3)_OUT) && rm -f $($(3)_OUT)/$(2).rpt
	@test -f "$($(3)_DB)" || { echo "$(2): no database '$($(3)_DB)'"; exit 1; }
	@$(call check_record,$($(3)_DB)) | tee $($(3)_OUT)/$(2).run
	@start=$$(date +%s); \
	  $(TOP_ENV) NUM_CORES=$(HOLD_THREADS) $(3)_DB=$($(3)_DB) $(3)_SPEF_DIR=$(if $($(3)_ESTIMATE),,$($(3)_SPEF_DIR)) \
	  $(3)_ESTIMATE=$($(3)_ESTIMATE) $(3)_REPORT=$($(3)_OUT)/$(2).rpt \
	  $(PNR) -exit $(1) > $($(3)_OUT)/$(2).log 2>&1; status=$$?; \
	  echo "$(2): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $($(3)_OUT)/$(2).run; \
	  if [ $$status -ne 0 ]; then grep -E "^(Error|\[ERROR)" $($(3)_OUT)/$(2).log; exit 1; fi
	@cat $($(3)_OUT)/$(2).rpt
endef

.PHONY: hold-groups tree-report
hold-groups:
	$(call hold_tree_run,scripts/hold_groups.tcl,hold_groups,HOLD)

tree-report:
	$(call hold_tree_run,scripts/tree_report.tcl,tree_report,TREE)

# Must fail: the placed database, which has no hold buffers, and the routed
# one with its SPEF missing
HOLD_BAD_OUT := $(HOLD_OUT)/bad

# $(1): settings, $(2): line that the log must hold, $(3): case
define hold_groups_bad
	@if $(MAKE) --no-print-directory hold-groups HOLD_OUT=$(HOLD_BAD_OUT) $(1) > $(HOLD_BAD_OUT).log 2>&1; then \
	  echo "hold-groups-bad: the check passed $(3)"; exit 1; \
	elif grep -q "$(2)" $(HOLD_BAD_OUT)/hold_groups.log; then \
	  grep "$(2)" $(HOLD_BAD_OUT)/hold_groups.log; echo "hold-groups-bad: the check failed on $(3), as it must"; \
	else tail -5 $(HOLD_BAD_OUT).log; echo "hold-groups-bad: the check failed for another reason"; exit 1; fi
endef

.PHONY: hold-groups-bad
hold-groups-bad:
	@mkdir -p $(HOLD_BAD_OUT)/no_spef
	$(call hold_groups_bad,HOLD_DB=build/flow/iotlb_top/3_place.odb HOLD_ESTIMATE=placement,no hold buffers in,a database without hold buffers)
	$(call hold_groups_bad,HOLD_SPEF_DIR=$(HOLD_BAD_OUT)/no_spef,no slow parasitics at,a missing SPEF)

# ============================================================================
# Recovery targets of the routed top
# ============================================================================
# At most 6,700 hold buffers (half of the 13,405 of release 1.1) and no
# overflowing gcell in the strip at the route stage's last global route
HOLD_LIMIT       ?= 6700
STRIP_LIMIT      ?= 0
STRIP_REPORT     ?= $(dir $(HOLD_DB))reports/6_route_strip.rpt

# $(1): hold report, $(2): strip report, $(3): hold limit, $(4): strip limit
define recovery_judge
	@test -f "$(1)" || { echo "recovery-targets: no hold report '$(1)'"; exit 1; }
	@test -f "$(2)" || { echo "recovery-targets: no strip report '$(2)'"; exit 1; }
	@buffers=$$(awk '$$1 == "hold" && $$2 == "buffers" && NF == 3 { print $$3 }' $(1)); \
	  strip=$$(sed -n 's/^overflowing gcells: \([0-9]*\) in the die, \([0-9]*\) in the strip$$/\2/p' $(2)); \
	  die=$$(sed -n 's/^overflowing gcells: \([0-9]*\) in the die, \([0-9]*\) in the strip$$/\1/p' $(2)); \
	  test -n "$$buffers" || { echo "recovery-targets: no hold buffer count in $(1)"; exit 1; }; \
	  test -n "$$strip" || { echo "recovery-targets: no strip count in $(2)"; exit 1; }; \
	  status=0; \
	  if [ $$buffers -le $(3) ]; then echo "PASS hold buffers $$buffers, at most $(3)"; \
	  else echo "FAIL hold buffers $$buffers, at most $(3)"; status=1; fi; \
	  if [ $$strip -le $(4) ]; then echo "PASS strip gcells over $$strip, at most $(4) ($$die in the die)"; \
	  else echo "FAIL strip gcells over $$strip, at most $(4) ($$die in the die)"; status=1; fi; \
	  exit $$status
endef

.PHONY: recovery-targets recovery-targets-bad
recovery-targets: hold-groups
	$(call recovery_judge,$(HOLD_OUT)/hold_groups.rpt,$(STRIP_REPORT),$(HOLD_LIMIT),$(STRIP_LIMIT))

# Must fail: the same reports against limits that they break
recovery-targets-bad: hold-groups
	@if $(MAKE) --no-print-directory recovery-judge-bad > $(HOLD_OUT)/recovery_bad.log 2>&1; then \
	  echo "recovery-targets-bad: the check passed limits that the layout breaks"; exit 1; \
	elif [ "$$(grep -c '^FAIL' $(HOLD_OUT)/recovery_bad.log)" -eq 2 ]; then \
	  echo "recovery-targets-bad: both targets failed, as they must"; \
	else cat $(HOLD_OUT)/recovery_bad.log; echo "recovery-targets-bad: the run did not judge both targets"; exit 1; fi

.PHONY: recovery-judge-bad
recovery-judge-bad:
	$(call recovery_judge,$(HOLD_OUT)/hold_groups.rpt,tests/cases/scripts_strip_over.rpt,100,0)

# Run by make signoff with TOP_HOLD_RECOVERY = 1; they need the routed top,
# so CI's bad-input run leaves them out
RECOVERY_CHECKS := recovery-targets recovery-targets-bad
