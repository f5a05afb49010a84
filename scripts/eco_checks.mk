# ============================================================================
# eco_checks.mk : own checks of the ECO layouts
# ============================================================================

ECO_CHECK_ROOT := build/eco_check
ECO_THREADS    ?= 2

ECO_BASE_SLICE_DEF ?= build/flow/iotlb_slice/final.def
ECO_BASE_TOP_DEF   ?= build/flow/iotlb_top/final.def
ECO_SLICE_DEF      ?= build/flow/iotlb_slice_eco/final.def
ECO_TOP_DEF        ?= build/flow/iotlb_top_eco/final.def
ECO_SLICE_LEF      ?= build/flow/iotlb_slice_eco/iotlb_slice.lef

ECO_CHECK = python3 scripts/eco_check.py

# $(1): level, $(2): base DEF, $(3): ECO DEF, $(4): folder, $(5): more arguments
define eco_compare
	@mkdir -p $(4)
	@for def in $(2) $(3); do test -f "$$def" || { echo "eco_check: no DEF '$$def'"; exit 1; }; done
	@echo "run: commit $$(git rev-parse --short HEAD)" | tee $(4)/run.txt
	@$(ECO_CHECK) $(1) $(2) $(3) --out $(4)/figures.json $(5) > $(4)/check.log 2>&1; status=$$?; \
	  cat $(4)/check.log; test $$status -eq 0 && grep -q "^eco_check $(1): PASS" $(4)/check.log
endef

# ============================================================================
# Grid, macros, moved cells, new flip-flops
# ============================================================================
.PHONY: eco-check eco-check-slice eco-check-top eco-check-synthetic eco-check-bad
eco-check: eco-check-slice eco-check-top

eco-check-slice:
	$(call eco_compare,slice,$(ECO_BASE_SLICE_DEF),$(ECO_SLICE_DEF),$(ECO_CHECK_ROOT)/slice)

# The slice chains inside the top take their lengths from the slice's own
# comparison, so the ECO slice's added flip-flop counts in the top's chains.
# The layers that the top ECO's [frozen] table holds are left to the command.
ECO_TOP_COMMAND_LAYERS := $(shell python3 -c 'import tomllib; \
  print(",".join(tomllib.load(open("signoff/iotlb_top_eco.toml", "rb"))["frozen"].get("layers", [])))')

eco-check-top: eco-check-slice
	$(call eco_compare,top,$(ECO_BASE_TOP_DEF),$(ECO_TOP_DEF),$(ECO_CHECK_ROOT)/top,\
	  --block iotlb_slice=$(ECO_CHECK_ROOT)/slice/figures.json --command-layers "$(ECO_TOP_COMMAND_LAYERS)")

# Synthetic ECO layouts made from the base DEFs: one stitched flip-flop and
# exactly 200 moved cells in each level, which must pass.
eco-check-synthetic:
	@mkdir -p $(ECO_CHECK_ROOT)/synthetic
	$(ECO_CHECK) case synthetic $(ECO_BASE_SLICE_DEF) $(ECO_CHECK_ROOT)/synthetic/slice.def
	$(ECO_CHECK) case synthetic $(ECO_BASE_TOP_DEF) $(ECO_CHECK_ROOT)/synthetic/top.def
	$(call eco_compare,slice,$(ECO_BASE_SLICE_DEF),$(ECO_CHECK_ROOT)/synthetic/slice.def,$(ECO_CHECK_ROOT)/synthetic/slice)
	$(call eco_compare,top,$(ECO_BASE_TOP_DEF),$(ECO_CHECK_ROOT)/synthetic/top.def,$(ECO_CHECK_ROOT)/synthetic/top,\
	  --block iotlb_slice=$(ECO_CHECK_ROOT)/synthetic/slice/figures.json)

# $(1): case, $(2): ECO DEF, $(3): lines that the log must hold
define eco_bad
	@if $(ECO_CHECK) slice $(ECO_BASE_SLICE_DEF) $(2) > $(ECO_CHECK_ROOT)/bad/$(1).log 2>&1; then \
	  cat $(ECO_CHECK_ROOT)/bad/$(1).log; echo "eco-check-bad: $(1) passed"; exit 1; fi
	@for line in $(3); do grep -q "$$line" $(ECO_CHECK_ROOT)/bad/$(1).log \
	  || { cat $(ECO_CHECK_ROOT)/bad/$(1).log; echo "eco-check-bad: $(1) failed without '$$line'"; exit 1; }; done
	@grep "^FAIL" $(ECO_CHECK_ROOT)/bad/$(1).log; echo "eco-check-bad: $(1) failed, as it must"
endef

# Must fail, each for every named reason: a macro moved by 0.54 um, a grid
# shape removed and 201 cells moved; a new flip-flop clocked from the scan
# enable and on no chain; an unparsed component line; a missing DEF.
eco-check-bad:
	@mkdir -p $(ECO_CHECK_ROOT)/bad
	$(ECO_CHECK) case bad $(ECO_BASE_SLICE_DEF) $(ECO_CHECK_ROOT)/bad/moved.def
	$(ECO_CHECK) case bad_flop $(ECO_BASE_SLICE_DEF) $(ECO_CHECK_ROOT)/bad/flop.def
	sed '/^COMPONENTS/a\    - eco_case_cell BUFx2_ASAP7_75t_L + PLACED ( 1080 1350 ) N + UNKNOWN ;' \
	  $(ECO_BASE_SLICE_DEF) > $(ECO_CHECK_ROOT)/bad/unparsed.def
	$(call eco_bad,moved,$(ECO_CHECK_ROOT)/bad/moved.def,\
	  "^FAIL grid shape of VDD missing" "^FAIL macro " "^FAIL 201 existing cells moved")
	$(call eco_bad,flop,$(ECO_CHECK_ROOT)/bad/flop.def,\
	  "is no clock leaf net of the base" "on no scan chain")
	$(call eco_bad,unparsed,$(ECO_CHECK_ROOT)/bad/unparsed.def,"unparsed: - eco_case_cell")
	$(call eco_bad,missing,$(ECO_CHECK_ROOT)/bad/missing.def,"No such file")

# ============================================================================
# Scan shift through the ECO chains
# ============================================================================
# The base scan shift, traced and simulated on the ECO layouts, with the ECO
# slice's abstract and chain table at the top.
ECO_TOP_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(CURDIR)/$(ECO_SLICE_LEF)

.PHONY: eco-scan-shift eco-scan-shift-slice eco-scan-shift-top
eco-scan-shift: eco-scan-shift-slice eco-scan-shift-top

eco-scan-shift-slice eco-scan-shift-top: CHECK_THREADS = $(ECO_THREADS)

eco-scan-shift-slice: $(SCAN_CELLS)
	$(call scan_trace,$(ECO_CHECK_ROOT)/scan_slice,$(ECO_SLICE_DEF),0,10,$(SLICE_LEFS),)
	$(call scan_run,$(ECO_CHECK_ROOT)/scan_slice,scan_shift_slice,netlist.v,chains.txt,shift.log)

eco-scan-shift-top: eco-scan-shift-slice
	@test -f $(ECO_SLICE_LEF) || { echo "scan: no ECO slice abstract '$(ECO_SLICE_LEF)'"; exit 1; }
	$(call scan_trace,$(ECO_CHECK_ROOT)/scan_top,$(ECO_TOP_DEF),0,64,$(ECO_TOP_LEFS),$(CURDIR)/$(ECO_CHECK_ROOT)/scan_slice/chains.txt)
	$(call scan_run,$(ECO_CHECK_ROOT)/scan_top,scan_shift_top,../scan_slice/netlist.v netlist.v,chains.txt,shift.log)
