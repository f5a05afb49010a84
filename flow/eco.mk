# ============================================================================
# eco.mk : ECO layouts of slice and top from the routed bases
# ============================================================================

ECO_THREADS      ?= $(FLOW_THREADS)
ECO_PATCH_SCRIPT := flow/common/eco_patch.py
ECO_EDIT_SCRIPTS := flow/common/eco_edit.tcl flow/common/eco_figures.tcl
ECO_LEF_DIR      := $(PLATFORM_DIR)/lef
ECO_LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
ECO_CELL_LEFS    := $(foreach vt,$(patsubst %VT,%,$(FLOW_VTS)),$(ECO_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ECO_CELL_LIBS     = $(sort $(filter-out %250407.lib.gz,$(wildcard $(foreach vt,$(FLOW_VTS),$(foreach group,AO INVBUF OA SIMPLE,\
                    $(ECO_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))))

# The patch is matched against the routed base's own netlist, because the
# router renames, rebuffers and restructures the synthesized logic. The scan
# outputs are tied low in the RTL and driven by the chains in the layout, so
# the patch leaves them.
# $(1): routed base database, $(2): ECO netlist, $(3): folder, $(4): macro
# masters, $(5): macro LEFs, $(6): limits of the patch
define eco_patch_run
	@mkdir -p $(3)/logs
	ECO_DB=$(1) NETLIST_OUT=$(3)/base_routed.v $(PNR) -exit flow/common/eco_netlist.tcl \
	  > $(3)/logs/base_netlist.log 2>&1 || { tail -20 $(3)/logs/base_netlist.log; exit 1; }
	$(PYTHON_EXE) $(ECO_PATCH_SCRIPT) --base $(3)/base_routed.v --eco $(2) \
	  $(foreach lef,$(ECO_CELL_LEFS) $(5),--lef $(lef)) $(foreach lib,$(ECO_CELL_LIBS),--lib $(lib)) \
	  $(foreach macro,$(4),--macro $(macro)) --keep-port 'scan_out*' $(6) --tcl $(3)/eco_patch.tcl --summary $(3)/eco_patch.txt \
	  > $(3)/logs/eco_patch.log 2>&1 || { cat $(3)/logs/eco_patch.log; exit 1; }
	@cat $(3)/logs/eco_patch.log
endef

# ============================================================================
# Slice
# ============================================================================
SLICE_ECO       := $(FLOW_ROOT)/iotlb_slice_eco
SLICE_ECO_SYNTH := $(ECO_ROOT)/iotlb_slice/synth.v
SLICE_ECO_BASE  := $(SLICE_BUILD)/7_route.odb $(SLICE_BUILD)/7_route_SS.spef $(SLICE_BUILD)/7_route_FF.spef
SLICE_ECO_MACRO_LEFS := $(foreach macro,$(FLOW_MACROS_iotlb_slice),$(ECO_LEF_DIR)/$(macro).lef)

$(eval $(call flow_stamp,$(SLICE_ECO)/patch.stamp,$(SLICE_BUILD)/7_route.odb $(SLICE_ECO_SYNTH) \
  flow/common/eco_netlist.tcl $(ECO_PATCH_SCRIPT),$(FLOW_VTS)))
# The specification holds the slice's patch under 100 gates and two
# flip-flops; the generator fails beyond that.
SLICE_ECO_LIMITS := --max-gates 100 --max-flops 2
$(SLICE_ECO)/eco_patch.tcl: $(SLICE_ECO)/patch.stamp
	$(call eco_patch_run,$(SLICE_BUILD)/7_route.odb,$(SLICE_ECO_SYNTH),$(SLICE_ECO),\
	  $(FLOW_MACROS_iotlb_slice),$(SLICE_ECO_MACRO_LEFS),$(SLICE_ECO_LIMITS))

# The limit seen failing: the same patch against a bar of 20 gates
.PHONY: eco-patch-bad
eco-patch-bad: $(SLICE_ECO)/eco_patch.tcl
	@mkdir -p $(SLICE_ECO)/bad
	@if $(PYTHON_EXE) $(ECO_PATCH_SCRIPT) --base $(SLICE_ECO)/base_routed.v --eco $(SLICE_ECO_SYNTH) \
	  $(foreach lef,$(ECO_CELL_LEFS) $(SLICE_ECO_MACRO_LEFS),--lef $(lef)) $(foreach lib,$(ECO_CELL_LIBS),--lib $(lib)) \
	  $(foreach macro,$(FLOW_MACROS_iotlb_slice),--macro $(macro)) --keep-port 'scan_out*' --max-gates 20 --max-flops 2 \
	  --tcl $(SLICE_ECO)/bad/eco_patch.tcl --summary $(SLICE_ECO)/bad/eco_patch.txt > $(SLICE_ECO)/bad/limit.log 2>&1; then \
	  echo "eco-patch-bad: a patch over the gate bar passed"; exit 1; fi
	@grep -q "gates, the limit is under 20" $(SLICE_ECO)/bad/limit.log \
	  || { cat $(SLICE_ECO)/bad/limit.log; echo "eco-patch-bad: failed without the gate count"; exit 1; }
	@tail -1 $(SLICE_ECO)/bad/limit.log; echo "eco-patch-bad: failed, as it must"

# Patch, place, route and fill on the routed base, then its figures
SLICE_ECO_INPUTS := $(SLICE_ECO_BASE) $(SLICE_ECO)/eco_patch.tcl flow/iotlb_slice/eco.tcl flow/iotlb_slice/settings.tcl \
  $(FLOW_COMMON) flow/common/report.tcl $(ECO_EDIT_SCRIPTS) $(FLOW_SDC_iotlb_slice) $(PNR_OPTIONS)
$(eval $(call flow_stamp,$(SLICE_ECO)/eco.stamp,$(SLICE_ECO_INPUTS),$$(PNR) $(FLOW_VTS) $(FLOW_MACROS_iotlb_slice)))
$(SLICE_ECO)/7_route.odb: $(SLICE_ECO)/eco.stamp
	@echo "flow: iotlb_slice eco"
	@rm -f $@
	@FLOW_BLOCK=iotlb_slice FLOW_STAGE=eco FLOW_BUILD=$(SLICE_ECO) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_THREADS=$(FLOW_THREADS) FLOW_VTS="$(FLOW_VTS)" FLOW_MACROS="$(FLOW_MACROS_iotlb_slice)" \
	  FLOW_SDC="$(FLOW_SDC_iotlb_slice)" ECO_BASE_DB=$(SLICE_BUILD)/7_route.odb ECO_BASE_BUILD=$(SLICE_BUILD) \
	  ECO_PATCH=$(SLICE_ECO)/eco_patch.tcl ROUTER_HOOK=$(PNR_HOOK) ROUTER_OPTIONS=$(PNR_OPTIONS) \
	  $(PNR) -exit flow/iotlb_slice/eco.tcl > $(SLICE_ECO)/logs/eco.log 2>&1 \
	  || { tail -20 $(SLICE_ECO)/logs/eco.log; exit 1; }
	@test -f $@
	@cat $(SLICE_ECO)/reports/eco_figures.rpt

# Timing views and parasitics of each corner, by the base's view script
# run on the ECO folder
$(eval $(call flow_stamp,$(SLICE_ECO)/views.stamp,$(SLICE_ECO)/7_route.odb $(FLOW_VIEWS_SDC_iotlb_slice) \
  flow/iotlb_slice/views.tcl $(FLOW_COMMON),$$(PNR) $(FLOW_VTS)))
$(SLICE_ECO)/iotlb_slice_%.lib: $(SLICE_ECO)/views.stamp
	@echo "flow: iotlb_slice eco views_$*"
	@FLOW_BLOCK=iotlb_slice FLOW_STAGE=views_$* FLOW_BUILD=$(SLICE_ECO) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_THREADS=$(FLOW_THREADS) FLOW_VTS="$(FLOW_VTS)" FLOW_MACROS="$(FLOW_MACROS_iotlb_slice)" \
	  FLOW_SDC="$(FLOW_SDC_iotlb_slice)" FLOW_VIEWS_SDC="$(FLOW_VIEWS_SDC_iotlb_slice)" FLOW_VIEWS_FROM=7_route \
	  $(PNR) -exit flow/iotlb_slice/views.tcl > $(SLICE_ECO)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(SLICE_ECO)/logs/views_$*.log; exit 1; }

# The abstract comes from the power-grid stage, which the ECO leaves as it
# was (pins, grid and outline), so the base's abstract script writes it
# again from that stage into the ECO folder.
$(SLICE_ECO)/iotlb_slice.lef: $(SLICE_BUILD)/2_pdn.odb flow/iotlb_slice/abstract.tcl flow/common/abstract.tcl
	@mkdir -p $(SLICE_ECO)/abstract/logs $(SLICE_ECO)/abstract/reports
	ln -sf $(abspath $(SLICE_BUILD)/2_pdn.odb) $(SLICE_ECO)/abstract/2_pdn.odb
	FLOW_BLOCK=iotlb_slice FLOW_STAGE=abstract FLOW_BUILD=$(SLICE_ECO)/abstract FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_THREADS=$(FLOW_THREADS) FLOW_VTS="$(FLOW_VTS)" FLOW_MACROS="$(FLOW_MACROS_iotlb_slice)" \
	  FLOW_SDC="$(FLOW_SDC_iotlb_slice)" $(PNR) -exit flow/iotlb_slice/abstract.tcl \
	  > $(SLICE_ECO)/logs/abstract.log 2>&1 || { tail -20 $(SLICE_ECO)/logs/abstract.log; exit 1; }
	cp $(SLICE_ECO)/abstract/iotlb_slice.lef $@

$(SLICE_ECO)/final.gds: $(SLICE_ECO)/7_route.odb flow/common/gds.py
	FLOW_VTS="$(FLOW_VTS)" FLOW_MACROS="$(FLOW_MACROS_iotlb_slice)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PYTHON_EXE) flow/common/gds.py $(SLICE_ECO)/final.def $@ > $(SLICE_ECO)/logs/gds.log 2>&1 \
	  || { cat $(SLICE_ECO)/logs/gds.log; exit 1; }

$(SLICE_ECO)/iotlb_slice.v: $(SLICE_ECO)/7_route.odb flow/common/netlist.tcl
	NETLIST_DEF=$(SLICE_ECO)/final.def NETLIST_OUT=$@ PLATFORM_DIR=$(PLATFORM_DIR) FLOW_VTS="$(FLOW_VTS)" \
	  FLOW_MACROS="$(FLOW_MACROS_iotlb_slice)" $(OPENROAD) -no_init -exit flow/common/netlist.tcl \
	  > $(SLICE_ECO)/logs/netlist.log 2>&1 || { tail -20 $(SLICE_ECO)/logs/netlist.log; exit 1; }

.PHONY: slice-eco-patch slice-eco-route slice-eco-views slice-eco-lef slice-eco-gds slice-eco
slice-eco-patch: $(SLICE_ECO)/eco_patch.tcl
slice-eco-route: $(SLICE_ECO)/7_route.odb
slice-eco-views: $(SLICE_ECO)/iotlb_slice_slow.lib $(SLICE_ECO)/iotlb_slice_typ.lib $(SLICE_ECO)/iotlb_slice_fast.lib
slice-eco-lef:   $(SLICE_ECO)/iotlb_slice.lef
slice-eco-gds:   $(SLICE_ECO)/final.gds
slice-eco: slice-eco-gds slice-eco-lef slice-eco-views $(SLICE_ECO)/iotlb_slice.v

# ============================================================================
# Top
# ============================================================================
# The top's database carries the slice's abstract, which the slice ECO
# leaves as it was; its timing views and GDS come from the ECO slice.
TOP_ECO          := $(FLOW_ROOT)/iotlb_top_eco
TOP_ECO_SYNTH    := $(ECO_ROOT)/iotlb_top/synth.v
TOP_ECO_BASE     := $(TOP_BUILD)/6_route.odb $(TOP_BUILD)/6_route_slow.spef $(TOP_BUILD)/6_route_fast.spef
TOP_ECO_SLICE    := $(SLICE_ECO)/iotlb_slice.lef $(SLICE_ECO)/iotlb_slice_slow.lib $(SLICE_ECO)/iotlb_slice_fast.lib
TOP_ECO_MACRO_LEFS := $(TOP_LEF_DIR)/fakeram_256x64.lef $(SLICE_ECO)/iotlb_slice.lef

$(eval $(call flow_stamp,$(TOP_ECO)/patch.stamp,$(TOP_BUILD)/6_route.odb $(TOP_ECO_SYNTH) \
  $(SLICE_ECO)/iotlb_slice.lef flow/common/eco_netlist.tcl $(ECO_PATCH_SCRIPT),$(FLOW_VTS)))
$(TOP_ECO)/eco_patch.tcl: $(TOP_ECO)/patch.stamp
	$(call eco_patch_run,$(TOP_BUILD)/6_route.odb,$(TOP_ECO_SYNTH),$(TOP_ECO),\
	  fakeram_256x64 iotlb_slice,$(TOP_ECO_MACRO_LEFS))

TOP_ECO_ENV = $(TOP_RECOVERY_ENV) PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=iotlb_top \
  TECH_LEF=$(TOP_LEF_DIR)/asap7_tech_1x_201209.lef SC_LEFS="$(TOP_SC_LEFS)" \
  MACRO_LEFS="$(TOP_ECO_MACRO_LEFS)" LIB_FILES="$(TOP_LIBS)" MACRO_LIBS="$(TOP_MACRO_LIBS)" \
  FAST_LIB_FILES="$(TOP_FAST_LIBS)" SLICE_LIB=$(SLICE_ECO)/iotlb_slice_slow.lib \
  SLICE_FAST_LIB=$(SLICE_ECO)/iotlb_slice_fast.lib NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) MODE=$(TOP_MODE) \
  NUM_CORES=$(ECO_THREADS) RESULTS_DIR=$(TOP_ECO) REPORTS_DIR=$(TOP_ECO)/reports \
  FLOW_SCRIPTS=$(TOP_FLOW) ROUTER_OPTIONS=$(PNR_OPTIONS) TOP_ECO_ROUTED_SETUP=$(TOP_ECO_ROUTED_SETUP)

# Setup target of the top ECO's routed repair round, in ps, as the stage
# reads its extracted wires (eco.tcl)
TOP_ECO_ROUTED_SETUP ?= 5

TOP_ECO_INPUTS := $(TOP_ECO_BASE) $(TOP_ECO_SLICE) $(TOP_ECO)/eco_patch.tcl $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/slice_hold.tcl $(TOP_FLOW)/load.tcl \
  $(TOP_FLOW)/timing.tcl $(TOP_SDC) $(ECO_EDIT_SCRIPTS) $(PNR_OPTIONS)
$(eval $(call flow_stamp,$(TOP_ECO)/eco.stamp,$(TOP_ECO_INPUTS),$$(PNR) $(TOP_SETTINGS) $(TOP_ECO_ROUTED_SETUP)))
$(TOP_ECO)/6_route.odb: $(TOP_ECO)/eco.stamp
	@echo "top: eco"
	@mkdir -p $(TOP_ECO)/reports $(TOP_ECO)/logs
	@rm -f $@
	@$(TOP_ECO_ENV) ECO_BASE_DB=$(TOP_BUILD)/6_route.odb ECO_BASE_BUILD=$(TOP_BUILD) ECO_PATCH=$(TOP_ECO)/eco_patch.tcl \
	  ECO_SCRIPTS=flow/common $(PNR) -exit $(TOP_FLOW)/eco.tcl > $(TOP_ECO)/logs/eco.log 2>&1 \
	  || { tail -30 $(TOP_ECO)/logs/eco.log; exit 1; }
	@test -f $@
	@cat $(TOP_ECO)/reports/eco_figures.rpt

$(TOP_ECO)/final.gds: $(TOP_ECO)/6_route.odb $(TOP_FLOW)/gds.py $(SLICE_ECO)/final.gds
	@echo "top: eco gds"
	@$(TOP_ECO_ENV) FLOW_VTS="$(FLOW_VTS)" SLICE_GDS=$(SLICE_ECO)/final.gds $(PYTHON_EXE) $(TOP_FLOW)/gds.py \
	  $(TOP_ECO)/final.def $@ > $(TOP_ECO)/logs/gds.log 2>&1 || { tail -20 $(TOP_ECO)/logs/gds.log; exit 1; }

# The routed netlist, abstract and constraints of the ECO top are the
# hand-off views' own (flow/handoff.mk).

.PHONY: top-eco-patch top-eco-route top-eco-gds top-eco
top-eco-patch: $(TOP_ECO)/eco_patch.tcl
top-eco-route: $(TOP_ECO)/6_route.odb
top-eco-gds:   $(TOP_ECO)/final.gds
top-eco: top-eco-gds $(TOP_ECO)/iotlb_top.v
