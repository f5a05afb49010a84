# ============================================================================
# flow.mk : physical flow stages and views of each block
# ============================================================================

# The router's command comes from the tools include as PNR; OPENROAD is the
# open viewer used for pictures and the floorplan check.
PNR           ?=
PNR_HOOK      ?=
OPENROAD      ?= openroad
PYTHON_EXE    ?= python3
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
FLOW_THREADS  ?= 4
FLOW_VTS      ?= LVT SLVT
FLOW_ROOT     := build/flow
FLOW_COMMON   := flow/common/setup.tcl

.PHONY: flow-check-tools FORCE
FORCE:

flow-check-tools:
	@test -n "$(PNR)" || { echo "flow: PNR (the router's command) is not set by tools/tools.mk"; exit 1; }

# ============================================================================
# Stage rule
# ============================================================================
# A stage runs again when the content of its inputs changes: its stamp holds
# a hash of every input file and setting, and is rewritten only on a change.
#   $(1) stamp  $(2) input files  $(3) settings
define flow_stamp
$(1): $(2) FORCE | flow-check-tools
	@mkdir -p $$(@D)/logs
	@{ cat $$(filter-out FORCE flow-check-tools,$$^); echo "$(3)"; } | sha1sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

#   $(1) block  $(2) stage name  $(3) script  $(4) input files
#   $(5) output file, by default the stage's database
define flow_stage
$(call flow_stamp,$(FLOW_ROOT)/$(1)/$(2).stamp,$(4) $$(FLOW_SDC_$(1)) flow/$(1)/$(3).tcl flow/$(1)/settings.tcl $(FLOW_COMMON),\
  $$(PNR) $(FLOW_VTS) $$(FLOW_MACROS_$(1)) $$(FLOW_SDC_$(1)) $$(FLOW_CELL_AREA) $$(FLOW_VIEWS_FROM_$(1)))

$(FLOW_ROOT)/$(1)/$(if $(5),$(5),$(2).odb): $(FLOW_ROOT)/$(1)/$(2).stamp
	@echo "flow: $(1) $(2)"
	@rm -f $$@
	@FLOW_BLOCK=$(1) FLOW_STAGE=$(2) FLOW_BUILD=$(FLOW_ROOT)/$(1) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_THREADS=$(FLOW_THREADS) FLOW_VTS="$(FLOW_VTS)" FLOW_MACROS="$$(FLOW_MACROS_$(1))" \
	  FLOW_NETLIST=$$(FLOW_NETLIST_$(1)) FLOW_SDC="$$(FLOW_SDC_$(1))" FLOW_CELL_AREA=$(FLOW_CELL_AREA) \
	  FLOW_VIEWS_SDC="$$(FLOW_VIEWS_SDC_$(1))" FLOW_VIEWS_FROM=$$(FLOW_VIEWS_FROM_$(1)) ROUTER_HOOK=$$(PNR_HOOK) \
	  $$(PNR) -exit flow/$(1)/$(3).tcl > $(FLOW_ROOT)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -20 $(FLOW_ROOT)/$(1)/logs/$(2).log; exit 1; }
	@test -f $$@
endef

# ============================================================================
# Slice
# ============================================================================
SLICE                     := iotlb_slice
SLICE_BUILD               := $(FLOW_ROOT)/$(SLICE)
FLOW_NETLIST_iotlb_slice  ?= build/synth/iotlb_slice/synth.v
FLOW_SDC_iotlb_slice      ?= constraints/iotlb_slice.sdc
FLOW_MACROS_iotlb_slice   := fakeram_256x64 fakeram7_64x256
FLOW_VIEWS_SDC_iotlb_slice ?= constraints/iotlb_slice_views.sdc
FLOW_VIEWS_FROM_iotlb_slice ?= 7_route

$(eval $(call flow_stage,$(SLICE),1_floorplan,floorplan,$(FLOW_NETLIST_iotlb_slice)))
$(eval $(call flow_stage,$(SLICE),2_pdn,pdn,$(SLICE_BUILD)/1_floorplan.odb))
$(eval $(call flow_stage,$(SLICE),3_scan,scan,$(SLICE_BUILD)/2_pdn.odb flow/common/scan.tcl))
$(eval $(call flow_stage,$(SLICE),4_gpl,gpl,$(SLICE_BUILD)/3_scan.odb flow/common/scan.tcl))
$(eval $(call flow_stage,$(SLICE),5_place,place,$(SLICE_BUILD)/4_gpl.odb flow/common/report.tcl))
$(eval $(call flow_stage,$(SLICE),6_cts,cts,$(SLICE_BUILD)/5_place.odb flow/common/report.tcl))
$(eval $(call flow_stage,$(SLICE),7_route,route,$(SLICE_BUILD)/6_cts.odb flow/common/report.tcl))
$(eval $(call flow_stage,$(SLICE),abstract,abstract,$(SLICE_BUILD)/2_pdn.odb flow/common/abstract.tcl,$(SLICE).lef))

# Timing views, one corner a session, from the stage named by FLOW_VIEWS_FROM
SLICE_VIEWS_INPUTS := $(SLICE_BUILD)/$(FLOW_VIEWS_FROM_iotlb_slice).odb $(FLOW_VIEWS_SDC_iotlb_slice)
$(eval $(call flow_stage,$(SLICE),views_slow,views,$(SLICE_VIEWS_INPUTS),$(SLICE)_slow.lib))
$(eval $(call flow_stage,$(SLICE),views_typ,views,$(SLICE_VIEWS_INPUTS),$(SLICE)_typ.lib))
$(eval $(call flow_stage,$(SLICE),views_fast,views,$(SLICE_VIEWS_INPUTS),$(SLICE)_fast.lib))

# GDS of the routed slice, with the kit's cell layouts
$(eval $(call flow_stamp,$(SLICE_BUILD)/gds.stamp,$(SLICE_BUILD)/7_route.odb flow/common/gds.py,$(FLOW_VTS)))
$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/gds.stamp
	FLOW_VTS="$(FLOW_VTS)" FLOW_MACROS="$(FLOW_MACROS_iotlb_slice)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PYTHON_EXE) flow/common/gds.py $(SLICE_BUILD)/final.def $@ > $(SLICE_BUILD)/logs/gds.log 2>&1 \
	  || { cat $(SLICE_BUILD)/logs/gds.log; exit 1; }

.PHONY: slice-floorplan slice-pdn slice-scan slice-gpl slice-place slice-cts slice-route slice-gds slice-lef slice-views slice-image
slice-floorplan: $(SLICE_BUILD)/1_floorplan.odb
slice-pdn:       $(SLICE_BUILD)/2_pdn.odb
slice-scan:      $(SLICE_BUILD)/3_scan.odb
slice-gpl:       $(SLICE_BUILD)/4_gpl.odb
slice-place:     $(SLICE_BUILD)/5_place.odb
slice-cts:       $(SLICE_BUILD)/6_cts.odb
slice-route:     $(SLICE_BUILD)/7_route.odb
slice-gds:       $(SLICE_BUILD)/final.gds
slice-lef:       $(SLICE_BUILD)/$(SLICE).lef
slice-views:     $(SLICE_BUILD)/$(SLICE)_slow.lib $(SLICE_BUILD)/$(SLICE)_typ.lib $(SLICE_BUILD)/$(SLICE)_fast.lib

slice-image: $(SLICE_BUILD)/5_place.odb
	FLOW_IMAGE_DEF=$(SLICE_BUILD)/5_place.def FLOW_IMAGE_PNG=$(SLICE_BUILD)/reports/place.png \
	  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_VTS="$(FLOW_VTS)" FLOW_MACROS="$(FLOW_MACROS_iotlb_slice)" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/common/image.tcl \
	  > $(SLICE_BUILD)/logs/image.log 2>&1

# Netlist of the placed stage, with its scan chains, for the equivalence proof
$(SLICE_BUILD)/4_gpl.v: $(SLICE_BUILD)/4_gpl.odb flow/common/netlist.tcl
	NETLIST_DEF=$(SLICE_BUILD)/4_gpl.def NETLIST_OUT=$@ PLATFORM_DIR=$(PLATFORM_DIR) FLOW_VTS="$(FLOW_VTS)" \
	  FLOW_MACROS="$(FLOW_MACROS_iotlb_slice)" $(OPENROAD) -no_init -exit flow/common/netlist.tcl \
	  > $(SLICE_BUILD)/logs/4_gpl_netlist.log 2>&1 || { tail -20 $(SLICE_BUILD)/logs/4_gpl_netlist.log; exit 1; }

# ============================================================================
# Placed gate
# ============================================================================
# The placed slice must have every endpoint constrained, no constraint that
# matches nothing, legal macros and every supply pin on a supply net. The
# timer only warns on an empty match, so those warnings fail the gate here.
GATE_RUN = FLOW_BLOCK=$(SLICE) FLOW_BUILD=$(SLICE_BUILD) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
  FLOW_THREADS=$(FLOW_THREADS) FLOW_VTS="$(FLOW_VTS)" FLOW_MACROS="$(FLOW_MACROS_iotlb_slice)" \
  FLOW_SDC="$(FLOW_SDC_iotlb_slice)" $(PNR) -exit flow/iotlb_slice/gate.tcl
GATE_EMPTY_MATCH := STA-0363|STA-0473|not found|does nothing|matches nothing

.PHONY: slice-gate slice-gate-bad
slice-gate: $(SLICE_BUILD)/4_gpl.odb flow/iotlb_slice/gate.tcl | flow-check-tools
	@$(GATE_RUN) > $(SLICE_BUILD)/logs/gate.log 2>&1 || { grep -E "GATE|Error" $(SLICE_BUILD)/logs/gate.log; exit 1; }
	@if grep -E "$(GATE_EMPTY_MATCH)" $(SLICE_BUILD)/logs/gate.log; then echo "GATE FAIL constraints that match nothing"; exit 1; fi
	@grep "^GATE PASS" $(SLICE_BUILD)/logs/gate.log

# Each planted fault must fail the gate, for its own reason.
slice-gate-bad: $(SLICE_BUILD)/4_gpl.odb | flow-check-tools
	@GATE_EXTRA_SDC=tests/cases/gate_bad_constraints.sdc $(GATE_RUN) > $(SLICE_BUILD)/logs/gate_bad_sdc.log 2>&1; \
	  grep -q "GATE FAIL unconstrained" $(SLICE_BUILD)/logs/gate_bad_sdc.log && grep -qE "$(GATE_EMPTY_MATCH)" $(SLICE_BUILD)/logs/gate_bad_sdc.log \
	  || { echo "gate passed the planted constraint faults"; exit 1; }
	@for fault in macro supply; do \
	  if GATE_FAULT=$$fault $(GATE_RUN) > $(SLICE_BUILD)/logs/gate_bad_$$fault.log 2>&1; then \
	    echo "gate passed the planted $$fault fault"; exit 1; fi; \
	  grep "^GATE FAIL" $(SLICE_BUILD)/logs/gate_bad_$$fault.log; \
	done
	@echo "gate failed each planted fault, as it must"

# ============================================================================
# Floorplan and scan check
# ============================================================================
# The floorplan's own DEF gives the starting utilization; the placed DEF
# gives pins, macros, keep-outs, layers and chains. Both runs also hold the
# settings to the specification's targets.
FLOORPLAN_CHECK = FLOW_BLOCK=$(SLICE) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_VTS="$(FLOW_VTS)" \
  FLOW_MACROS="$(FLOW_MACROS_iotlb_slice)" $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

.PHONY: floorplan-check floorplan-check-bad
floorplan-check: $(SLICE_BUILD)/4_gpl.odb
	CHECK_STAGE=floorplan CHECK_DEF=$(SLICE_BUILD)/1_floorplan.def $(FLOORPLAN_CHECK) \
	  > $(SLICE_BUILD)/logs/check_floorplan.log 2>&1 || { grep -E "^(FAIL|Error)" $(SLICE_BUILD)/logs/check_floorplan.log; exit 1; }
	CHECK_STAGE=placed CHECK_DEF=$(SLICE_BUILD)/4_gpl.def $(FLOORPLAN_CHECK) \
	  > $(SLICE_BUILD)/logs/check_placed.log 2>&1 || { grep -E "^(FAIL|Error)" $(SLICE_BUILD)/logs/check_placed.log; exit 1; }
	@grep -h -E "^(PASS|FAIL)" $(SLICE_BUILD)/logs/check_floorplan.log $(SLICE_BUILD)/logs/check_placed.log

# Each bad case must fail, and for the faults planted in it. A case of bad
# settings is read after the slice's own settings and run on the placed
# slice, which passes the check, so it must fail on settings items alone.
#   $(1) case  $(2) stage  $(3) DEF  $(4) items that must fail  $(5) settings
define floorplan_bad
	@if CHECK_STAGE=$(2) CHECK_DEF=$(3) $(if $(5),CHECK_SETTINGS="flow/$(SLICE)/settings.tcl $(strip $(5))") \
	  $(FLOORPLAN_CHECK) > $(FLOW_ROOT)/floorplan_bad_$(1).log 2>&1; then \
	  echo "floorplan check passed $(3)$(if $(5), with $(strip $(5)))"; exit 1; \
	fi
	@for item in $(4); do \
	  grep -q "^FAIL $$item " $(FLOW_ROOT)/floorplan_bad_$(1).log \
	    || { echo "floorplan check did not fail $$item on $(3)"; cat $(FLOW_ROOT)/floorplan_bad_$(1).log; exit 1; }; \
	done
	$(if $(5),@if grep "^FAIL" $(FLOW_ROOT)/floorplan_bad_$(1).log | grep -v "^FAIL settings_"; then \
	  echo "floorplan check failed $(3) on more than its settings"; exit 1; fi)
	@grep "^FAIL" $(FLOW_ROOT)/floorplan_bad_$(1).log
	@echo "floorplan check failed $(3)$(if $(5), with $(strip $(5))) on $(strip $(4)), as it must"
endef

floorplan-check-bad: $(SLICE_BUILD)/4_gpl.odb
	@mkdir -p $(FLOW_ROOT)
	$(call floorplan_bad,floorplan,floorplan,tests/cases/floorplan_bad/floorplan.def,tlb_orientation pin_sides)
	$(call floorplan_bad,placed,placed,tests/cases/floorplan_bad/placed.def,scan_chains scan_enable supply_layers)
	$(call floorplan_bad,settings,placed,$(SLICE_BUILD)/4_gpl.def,\
	  settings_utilization settings_macros settings_keep_out settings_pins settings_layers settings_scan,\
	  tests/cases/floorplan_bad/settings.tcl)

# ============================================================================
# Other blocks
# ============================================================================
-include flow/iotlb_top/top.mk
