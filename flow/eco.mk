# ============================================================================
# eco.mk : ECO layouts of slice and top from the routed bases
# ============================================================================

ECO_PATCH_SCRIPT := flow/common/eco_patch.py
ECO_EDIT_SCRIPTS := flow/common/eco_edit.tcl flow/common/eco_figures.tcl
ECO_LEF_DIR      := $(PLATFORM_DIR)/lef
ECO_LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
ECO_CELL_LEFS    := $(foreach vt,$(patsubst %VT,%,$(FLOW_VTS)),$(ECO_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ECO_CELL_LIBS     = $(sort $(filter-out %250407.lib.gz,$(wildcard $(foreach vt,$(FLOW_VTS),$(foreach group,AO INVBUF OA SIMPLE,\
                    $(ECO_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))))

# $(1): base netlist, $(2): ECO netlist, $(3): routed base DEF, $(4): folder,
# $(5): macro masters, $(6): macro LEFs
define eco_patch_run
	@mkdir -p $(4)/logs
	$(PYTHON_EXE) flow/common/eco_instances.py $(3) $(4)/base_instances.txt
	$(PYTHON_EXE) $(ECO_PATCH_SCRIPT) --base $(1) --eco $(2) --available $(4)/base_instances.txt \
	  $(foreach lef,$(ECO_CELL_LEFS) $(6),--lef $(lef)) $(foreach lib,$(ECO_CELL_LIBS),--lib $(lib)) \
	  $(foreach macro,$(5),--macro $(macro)) --tcl $(4)/eco_patch.tcl --summary $(4)/eco_patch.txt \
	  > $(4)/logs/eco_patch.log 2>&1 || { cat $(4)/logs/eco_patch.log; exit 1; }
	@cat $(4)/logs/eco_patch.log
endef

# ============================================================================
# Slice
# ============================================================================
SLICE_ECO       := $(FLOW_ROOT)/iotlb_slice_eco
SLICE_ECO_SYNTH := $(ECO_ROOT)/iotlb_slice/synth.v
SLICE_ECO_BASE  := $(SLICE_BUILD)/7_route.odb $(SLICE_BUILD)/7_route_SS.spef $(SLICE_BUILD)/7_route_FF.spef
SLICE_ECO_MACRO_LEFS := $(foreach macro,$(FLOW_MACROS_iotlb_slice),$(ECO_LEF_DIR)/$(macro).lef)

$(eval $(call flow_stamp,$(SLICE_ECO)/patch.stamp,$(SLICE_SYNTH_DIR)/synth.v $(SLICE_ECO_SYNTH) \
  $(SLICE_BUILD)/final.def flow/common/eco_instances.py $(ECO_PATCH_SCRIPT),$(FLOW_VTS)))
$(SLICE_ECO)/eco_patch.tcl: $(SLICE_ECO)/patch.stamp
	$(call eco_patch_run,$(SLICE_SYNTH_DIR)/synth.v,$(SLICE_ECO_SYNTH),$(SLICE_BUILD)/final.def,$(SLICE_ECO),\
	  $(FLOW_MACROS_iotlb_slice),$(SLICE_ECO_MACRO_LEFS))

# Patch, place, route and fill on the routed base, then its figures
SLICE_ECO_INPUTS := $(SLICE_ECO_BASE) $(SLICE_ECO)/eco_patch.tcl flow/iotlb_slice/eco.tcl flow/iotlb_slice/settings.tcl \
  $(FLOW_COMMON) flow/common/report.tcl $(ECO_EDIT_SCRIPTS) $(FLOW_SDC_iotlb_slice)
$(eval $(call flow_stamp,$(SLICE_ECO)/eco.stamp,$(SLICE_ECO_INPUTS),$$(PNR) $(FLOW_VTS) $(FLOW_MACROS_iotlb_slice)))
$(SLICE_ECO)/7_route.odb: $(SLICE_ECO)/eco.stamp
	@echo "flow: iotlb_slice eco"
	@rm -f $@
	@FLOW_BLOCK=iotlb_slice FLOW_STAGE=eco FLOW_BUILD=$(SLICE_ECO) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_THREADS=$(FLOW_THREADS) FLOW_VTS="$(FLOW_VTS)" FLOW_MACROS="$(FLOW_MACROS_iotlb_slice)" \
	  FLOW_SDC="$(FLOW_SDC_iotlb_slice)" ECO_BASE_DB=$(SLICE_BUILD)/7_route.odb ECO_BASE_BUILD=$(SLICE_BUILD) \
	  ECO_PATCH=$(SLICE_ECO)/eco_patch.tcl ROUTER_HOOK=$(PNR_HOOK) \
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
