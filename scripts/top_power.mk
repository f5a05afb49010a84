# ============================================================================
# top_power.mk : top power and static drop check
# ============================================================================

-include tools/tools.mk

# The routed database is the router's own, so the router's shell reads it.
TOP_POWER_SHELL ?= $(PNR)
TOP_POWER_ROOT  := build/checks/top_power
TOP_POWER_DB    ?= build/flow/iotlb_top/6_route.odb
TOP_POWER_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Typical views: the kit's cells, the walk cache's single view and the slice's
TOP_POWER_LIBS := $(foreach vt,LVT SLVT, \
                    $(TOP_POWER_LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
                    $(TOP_POWER_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
                    $(TOP_POWER_LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
                    $(TOP_POWER_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
                    $(TOP_POWER_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib) \
                  $(TOP_POWER_LIB_DIR)/fakeram_256x64.lib \
                  build/flow/iotlb_slice/iotlb_slice_typ.lib

# Transitions a clock cycle on inputs and launching outputs
TOP_POWER_ACTIVITY ?= 0.2

# $(1): run folder, $(2): source list, $(3): slice power scale
top_power_run = mkdir -p $(1) && \
  { test -f "$(TOP_POWER_DB)" || { echo "top power: no routed database '$(TOP_POWER_DB)'"; false; }; } && \
  { test -n "$(TOP_POWER_SHELL)" || { echo "top power: the router's command is not set by tools/tools.mk"; false; }; } && \
  echo "run: $(TOP_POWER_DB) sha1 $$(sha1sum < $(TOP_POWER_DB) | cut -c1-8) commit $$(git rev-parse --short HEAD)" | tee $(1)/run.txt && \
  { CHECK_OUT=$(1) CHECK_DB=$(TOP_POWER_DB) CHECK_LIBS="$(TOP_POWER_LIBS)" CHECK_SDC=constraints/iotlb_top.sdc MODE=func \
    CHECK_SOURCES=$(2) CHECK_LIMITS=signoff/iotlb_top.limits.toml CHECK_RUNS=runs/signoff.csv \
    CHECK_ACTIVITY=$(TOP_POWER_ACTIVITY) CHECK_SLICE_SCALE=$(3) CHECK_THREADS=4 \
    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
    $(TOP_POWER_SHELL) -no_init -exit scripts/top_power.tcl > $(1)/check.log 2>&1; status=$$?; \
    grep -E "^(sources|activity|power at|  |PASS|FAIL|     |top power)" $(1)/check.log; \
    test $$status -eq 0 && tail -1 $(1)/check.log | grep -q "^top power and drop: PASS$$"; }

.PHONY: top-power top-power-bad
top-power:
	@$(call top_power_run,$(TOP_POWER_ROOT),signoff/iotlb_top.toml,1)

# The first point of each rail's list, at the south-west corner, is cut out
# of the real list, so that it stays on the grid when the bumps move.
$(TOP_POWER_ROOT)/one_bump.toml: signoff/iotlb_top.toml
	@mkdir -p $(@D)
	awk '/^\[power\]/ { keep = 1; print; next } /^\[/ { keep = 0 } \
	  keep && /^sources\./ { print; getline; print; print "]" }' $< > $@.tmp && mv $@.tmp $@

# Must fail: one bump a rail, a list with a malformed point, and slices
# drawing ten times their power.
top-power-bad: $(TOP_POWER_ROOT)/one_bump.toml
	@if $(call top_power_run,$(TOP_POWER_ROOT)/one_bump,$(TOP_POWER_ROOT)/one_bump.toml,1); then \
	  echo "top-power-bad: the check passed one bump a rail"; exit 1; \
	elif [ "$$(grep -cE '^FAIL (VDD|VSS) worst drop' $(TOP_POWER_ROOT)/one_bump/check.log)" -ne 2 ]; then \
	  echo "top-power-bad: one bump a rail failed for another reason"; exit 1; fi
	@if $(call top_power_run,$(TOP_POWER_ROOT)/bad_line,tests/cases/scripts_top_power_bad_line.toml,1); then \
	  echo "top-power-bad: the check passed a malformed source list"; exit 1; \
	elif ! grep -q "unparsed source line" $(TOP_POWER_ROOT)/bad_line/check.log; then \
	  echo "top-power-bad: the malformed list failed for another reason"; exit 1; fi
	@if $(call top_power_run,$(TOP_POWER_ROOT)/slices_tenfold,signoff/iotlb_top.toml,10); then \
	  echo "top-power-bad: the check passed slices at ten times their power"; exit 1; \
	elif [ "$$(grep -cE '^FAIL (VDD|VSS) worst drop' $(TOP_POWER_ROOT)/slices_tenfold/check.log)" -ne 2 ]; then \
	  echo "top-power-bad: tenfold slices failed for another reason"; exit 1; fi
	@echo "top-power-bad: every bad input failed, as it must"
