# ============================================================================
# top.mk : physical stages of the bridge top
# ============================================================================

-include tools/tools.mk

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_ROOT    ?= build/flow
FLOW_THREADS ?= 4
TOP_THREADS  ?= 6
FLOW_VTS     ?= LVT SLVT
OPENROAD     ?= openroad

TOP_FLOW  ?= flow/iotlb_top
TOP_BUILD := $(FLOW_ROOT)/iotlb_top

# ============================================================================
# Inputs
# ============================================================================
TOP_LIB_DIR   := $(PLATFORM_DIR)/lib/NLDM
TOP_LEF_DIR   := $(PLATFORM_DIR)/lef
TOP_NETLIST   ?= build/synth/iotlb_top/synth.v
TOP_SDC       ?= constraints/iotlb_top.sdc
TOP_MODE      ?= func
TOP_SLICE_LEF ?= $(FLOW_ROOT)/iotlb_slice/iotlb_slice.lef
TOP_SLICE_LIB ?= $(FLOW_ROOT)/iotlb_slice/iotlb_slice_slow.lib
TOP_SLICE_FAST_LIB ?= $(FLOW_ROOT)/iotlb_slice/iotlb_slice_fast.lib
TOP_SLICE_GDS ?= $(FLOW_ROOT)/iotlb_slice/final.gds
PYTHON_EXE    ?= python3

TOP_SC_LEFS  := $(foreach vt,$(patsubst %VT,%,$(FLOW_VTS)),$(TOP_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_LIBS     := $(foreach vt,$(FLOW_VTS), \
                  $(TOP_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(TOP_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                  $(TOP_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
TOP_FAST_LIBS := $(foreach vt,$(FLOW_VTS), \
                  $(TOP_LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
                  $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
                  $(TOP_LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
                  $(TOP_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
                  $(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
TOP_MACRO_LEFS := $(TOP_LEF_DIR)/fakeram_256x64.lef $(TOP_SLICE_LEF)
TOP_MACRO_LIBS := $(TOP_LIB_DIR)/fakeram_256x64.lib

# Hold recovery: chains by clock gate, clock nets on M5 to M7, and the route
# stage's hold repair with the kit's hold cells to 10 ps, keeping 20 ps of
# setup on the paths that it pads. On by default since its layouts signed off
# in release 1.2; TOP_HOLD_RECOVERY=0 builds the layouts of release 1.1.
# With it, a routed repair round ends the route stage and the top ECO, with
# TOP_ROUTE_SLICE_HOLD_EXTRA ps more hold margin at the slices' pins than
# the SDC's (slice_hold.tcl).
TOP_HOLD_RECOVERY ?= 1
ifeq ($(TOP_HOLD_RECOVERY),1)
TOP_CHAIN_ORDER       ?= gate
TOP_CLOCK_LAYERS      ?= M5-M7
TOP_ROUTE_HOLD_MARGIN ?= 10
TOP_ROUTE_HOLD_CELLS  ?= 1
TOP_ROUTE_SETUP_KEEP  ?= 20
TOP_ROUTE_SLICE_HOLD_EXTRA ?= 12
else
TOP_CHAIN_ORDER       ?= band
TOP_CLOCK_LAYERS      ?= M4-M7
TOP_ROUTE_HOLD_MARGIN ?= 5
TOP_ROUTE_HOLD_CELLS  ?= 0
TOP_ROUTE_SETUP_KEEP  ?= 0
TOP_ROUTE_SLICE_HOLD_EXTRA ?= 0
endif
TOP_RECOVERY_ENV = TOP_CHAIN_ORDER=$(TOP_CHAIN_ORDER) TOP_CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
  TOP_ROUTE_HOLD_MARGIN=$(TOP_ROUTE_HOLD_MARGIN) TOP_ROUTE_HOLD_CELLS=$(TOP_ROUTE_HOLD_CELLS) \
  TOP_ROUTE_SETUP_KEEP=$(TOP_ROUTE_SETUP_KEEP) TOP_ROUTE_SLICE_HOLD_EXTRA=$(TOP_ROUTE_SLICE_HOLD_EXTRA) \
  ECO_CHAIN_GATES=$(TOP_HOLD_RECOVERY)

# The scripts read these from the environment, so they are set per command
# and stay out of other blocks' recipes.
TOP_ENV = $(TOP_RECOVERY_ENV) PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=iotlb_top \
  TECH_LEF=$(TOP_LEF_DIR)/asap7_tech_1x_201209.lef SC_LEFS="$(TOP_SC_LEFS)" \
  MACRO_LEFS="$(TOP_MACRO_LEFS)" LIB_FILES="$(TOP_LIBS)" MACRO_LIBS="$(TOP_MACRO_LIBS)" \
  FAST_LIB_FILES="$(TOP_FAST_LIBS)" SLICE_LIB=$(TOP_SLICE_LIB) SLICE_FAST_LIB=$(TOP_SLICE_FAST_LIB) NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) MODE=$(TOP_MODE) \
  NUM_CORES=$(TOP_THREADS) RESULTS_DIR=$(TOP_BUILD) REPORTS_DIR=$(TOP_BUILD)/reports \
  FLOW_SCRIPTS=$(TOP_FLOW) ROUTER_OPTIONS=$(PNR_OPTIONS)

# ============================================================================
# Stages
# ============================================================================
TOP_INPUTS_1_floorplan := $(TOP_FLOW)/load.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pins.tcl \
                          $(TOP_FLOW)/scan_swap.tcl $(TOP_NETLIST) $(TOP_SLICE_LEF)
TOP_INPUTS_2_grid      := $(TOP_FLOW)/load.tcl $(TOP_FLOW)/grid.tcl $(TOP_FLOW)/strip_box.tcl $(TOP_BUILD)/1_floorplan.odb
TOP_INPUTS_3_place     := $(TOP_FLOW)/load.tcl $(TOP_FLOW)/place.tcl $(TOP_FLOW)/scan_stitch.tcl \
                          $(TOP_FLOW)/timing.tcl $(TOP_SDC) $(wildcard $(TOP_SLICE_LIB)) \
                          $(TOP_BUILD)/2_grid.odb
TOP_INPUTS_4_groute    := $(TOP_FLOW)/load.tcl $(TOP_FLOW)/groute.tcl $(TOP_FLOW)/strip.tcl $(TOP_FLOW)/strip_box.tcl \
                          $(TOP_FLOW)/timing.tcl $(TOP_SDC) $(wildcard $(TOP_SLICE_LIB)) \
                          $(TOP_BUILD)/3_place.odb
TOP_INPUTS_5_cts       := $(TOP_FLOW)/load.tcl $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/timing.tcl $(TOP_SDC) \
                          $(TOP_SLICE_LIB) $(TOP_SLICE_FAST_LIB) $(PNR_OPTIONS) $(TOP_BUILD)/3_place.odb
TOP_INPUTS_6_route     := $(TOP_FLOW)/load.tcl $(TOP_FLOW)/route.tcl $(TOP_FLOW)/slice_hold.tcl $(TOP_FLOW)/strip.tcl $(TOP_FLOW)/strip_box.tcl \
                          $(TOP_FLOW)/timing.tcl $(TOP_SDC) $(TOP_SLICE_LIB) $(TOP_SLICE_FAST_LIB) \
                          $(PNR_OPTIONS) $(TOP_BUILD)/5_cts.odb
TOP_INPUTS_gds         := $(TOP_FLOW)/gds.py $(TOP_BUILD)/6_route.odb $(TOP_SLICE_GDS)

# A stage's stamp holds the checksums of its inputs and settings, and is
# rewritten only when they change. The database follows the stamp's date,
# so a touched but unchanged input redoes nothing.
TOP_SETTINGS = $(FLOW_VTS) $(TOP_LIBS) $(TOP_FAST_LIBS) $(TOP_MACRO_LIBS) $(TOP_SLICE_LIB) \
  $(TOP_SLICE_FAST_LIB) $(TOP_MODE) $(TOP_THREADS) $(TOP_RECOVERY_ENV)

$(TOP_BUILD)/%.stamp: FORCE
	@mkdir -p $(@D)/reports
	@{ echo "$(TOP_SETTINGS)"; sha256sum $(TOP_INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "top: $* inputs changed"; fi

$(TOP_BUILD)/%.odb: $(TOP_BUILD)/%.stamp
	@test -n "$(PNR)" || { echo "top: PNR (the router's command) is not set by tools/tools.mk"; exit 1; }
	@echo "top: $*"
	@rm -f $@
	@$(TOP_ENV) $(PNR) -exit $(TOP_FLOW)/$(word 2,$(subst _, ,$*)).tcl > $(TOP_BUILD)/$*.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/$*.log; exit 1; }
	@test -f $@

# Each stage waits for the database before it
$(TOP_BUILD)/2_grid.stamp:   $(TOP_BUILD)/1_floorplan.odb
$(TOP_BUILD)/3_place.stamp:  $(TOP_BUILD)/2_grid.odb
$(TOP_BUILD)/4_groute.stamp: $(TOP_BUILD)/3_place.odb
$(TOP_BUILD)/5_cts.stamp:    $(TOP_BUILD)/3_place.odb
$(TOP_BUILD)/6_route.stamp:  $(TOP_BUILD)/5_cts.odb
$(TOP_BUILD)/gds.stamp:      $(TOP_BUILD)/6_route.odb

# ============================================================================
# GDS
# ============================================================================
# The routed top with the kit's cells and the slice's own GDS; the walk cache
# has no layout and keeps its LEF view
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.stamp
	@echo "top: gds"
	@$(TOP_ENV) FLOW_VTS="$(FLOW_VTS)" SLICE_GDS=$(TOP_SLICE_GDS) $(PYTHON_EXE) $(TOP_FLOW)/gds.py $(TOP_BUILD)/final.def $@ \
	  > $(TOP_BUILD)/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/gds.log; exit 1; }

# ============================================================================
# Pictures
# ============================================================================
# Layouts come from the DEF, which the open viewer reads
$(TOP_BUILD)/%.png: $(TOP_BUILD)/%.odb $(TOP_FLOW)/picture.tcl
	$(TOP_ENV) PICTURE_DEF=$(TOP_BUILD)/$*.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/$*.png.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/$*.png.log; exit 1; }

# The routed layout, wires drawn
$(TOP_BUILD)/6_route_wires.png: $(TOP_BUILD)/6_route.odb $(TOP_FLOW)/picture.tcl
	$(TOP_ENV) PICTURE_DEF=$(TOP_BUILD)/final.def PICTURE_PNG=$@ PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/6_route_wires.png.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/6_route_wires.png.log; exit 1; }

# Route demand of the die, with the strip outlined
$(TOP_BUILD)/4_groute_congestion.png: $(TOP_BUILD)/4_groute.odb $(TOP_FLOW)/congestion_map.py
	python3 $(TOP_FLOW)/congestion_map.py $(TOP_BUILD)/reports/4_groute_map.csv \
	  $(TOP_BUILD)/reports/4_groute_strip.rpt $@

# ============================================================================
# Targets
# ============================================================================
.PHONY: top-floorplan top-grid top-place top-groute top-cts top-route top-gds top-pictures top-route-picture top-script FORCE
.PRECIOUS: $(TOP_BUILD)/%.stamp $(TOP_BUILD)/%.odb
FORCE:

top-floorplan: $(TOP_BUILD)/1_floorplan.odb
top-grid:      $(TOP_BUILD)/2_grid.odb
top-place:     $(TOP_BUILD)/3_place.odb
top-groute:    $(TOP_BUILD)/4_groute.odb
top-cts:       $(TOP_BUILD)/5_cts.odb
top-route:     $(TOP_BUILD)/6_route.odb
top-gds:       $(TOP_BUILD)/final.gds
top-pictures:  $(TOP_BUILD)/3_place.png $(TOP_BUILD)/4_groute_congestion.png
top-route-picture: $(TOP_BUILD)/6_route_wires.png

# A script of one's own in the stages' settings: make top-script SCRIPT=FILE
top-script:
	$(TOP_ENV) $(PNR) -exit $(SCRIPT)
