# ============================================================================
# handoff.mk : hand-off views of the slice and the top
# ============================================================================

HANDOFF_ROOT    := build/handoff
HANDOFF_THREADS ?= 4

# With HANDOFF_REBUILD=0 the hand-off takes the layouts and views as they
# lie and builds only what is missing from them, which leaves a frozen
# layout alone while the stages' inputs move on.
HANDOFF_REBUILD ?= 1

# ============================================================================
# Top views
# ============================================================================
# The views read the routed database as it is. It is named by its full path,
# which the stage rule does not match, so that no view reruns the layout.
TOP_VIEW_DB     := $(abspath $(TOP_BUILD)/6_route.odb)
TOP_VIEW_CORNER  = $(if $(filter slow,$(1)),SS,$(if $(filter typ,$(1)),TT,FF))
TOP_VIEW_LIBS    = $(if $(filter slow,$(1)),$(TOP_LIBS),$(if $(filter typ,$(1)),$(subst _SS_,_TT_,$(TOP_LIBS)),$(TOP_FAST_LIBS)))
TOP_VIEW_SLICE   = $(FLOW_ROOT)/iotlb_slice/iotlb_slice_$(1).lib
TOP_VIEW_ENV     = $(TOP_ENV) NUM_CORES=$(HANDOFF_THREADS) FLOW_SCRIPTS=$(TOP_FLOW)

$(TOP_BUILD)/views_%.sha: FORCE
	$(call content_stamp,$(TOP_VIEW_DB) $(TOP_FLOW)/views.tcl $(TOP_FLOW)/load.tcl constraints/iotlb_top_views.sdc \
	  constraints/iotlb_top.sdc $(call TOP_VIEW_LIBS,$*) $(TOP_MACRO_LIBS) $(call TOP_VIEW_SLICE,$*),$(PNR))

$(TOP_BUILD)/iotlb_top_%.lib: $(TOP_BUILD)/views_%.sha
	@test -n "$(PNR)" || { echo "handoff: PNR (the router's command) is not set by tools/tools.mk"; exit 1; }
	@echo "handoff: top $* view"
	@rm -f $@ $(TOP_BUILD)/iotlb_top.$(call TOP_VIEW_CORNER,$*).spef
	@$(TOP_VIEW_ENV) VIEW_CORNER=$(call TOP_VIEW_CORNER,$*) LIB_FILES="$(call TOP_VIEW_LIBS,$*)" \
	  SLICE_LIB=$(call TOP_VIEW_SLICE,$*) SDC_FILE=constraints/iotlb_top_views.sdc \
	  $(PNR) -exit $(TOP_FLOW)/views.tcl > $(TOP_BUILD)/views_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_BUILD)/views_$*.log; exit 1; }
	@test -s $@ && test -s $(TOP_BUILD)/iotlb_top.$(call TOP_VIEW_CORNER,$*).spef || { rm -f $@; exit 1; }

# The parasitics are named BLOCK.CORNER.spef here, apart from the route
# stage's own 6_route_*.spef that the flat timing check reads, and the
# hand-off gives them their usual names.
$(TOP_BUILD)/iotlb_top.SS.spef: $(TOP_BUILD)/iotlb_top_slow.lib
$(TOP_BUILD)/iotlb_top.TT.spef: $(TOP_BUILD)/iotlb_top_typ.lib
$(TOP_BUILD)/iotlb_top.FF.spef: $(TOP_BUILD)/iotlb_top_fast.lib

# Abstract, netlist and written constraints, from one session at the slow corner
$(TOP_BUILD)/abstract.sha: FORCE
	$(call content_stamp,$(TOP_VIEW_DB) $(TOP_FLOW)/abstract.tcl $(TOP_FLOW)/load.tcl flow/common/abstract.tcl \
	  constraints/iotlb_top.sdc $(TOP_LIBS) $(TOP_MACRO_LIBS) $(TOP_SLICE_LIB),$(PNR))

$(TOP_BUILD)/iotlb_top.lef: $(TOP_BUILD)/abstract.sha
	@test -n "$(PNR)" || { echo "handoff: PNR (the router's command) is not set by tools/tools.mk"; exit 1; }
	@echo "handoff: top abstract, netlist and constraints"
	@rm -f $@ $(TOP_BUILD)/iotlb_top.v $(TOP_BUILD)/iotlb_top.sdc
	@$(TOP_VIEW_ENV) $(PNR) -exit $(TOP_FLOW)/abstract.tcl > $(TOP_BUILD)/abstract.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_BUILD)/abstract.log; exit 1; }
	@test -s $@ && test -s $(TOP_BUILD)/iotlb_top.v && test -s $(TOP_BUILD)/iotlb_top.sdc || { rm -f $@; exit 1; }

$(TOP_BUILD)/iotlb_top.v $(TOP_BUILD)/iotlb_top.sdc: $(TOP_BUILD)/iotlb_top.lef

TOP_VIEWS := $(foreach name,slow typ fast,$(TOP_BUILD)/iotlb_top_$(name).lib) \
             $(foreach corner,SS TT FF,$(TOP_BUILD)/iotlb_top.$(corner).spef) \
             $(addprefix $(TOP_BUILD)/iotlb_top,.lef .v .sdc)

.PHONY: top-views
.PRECIOUS: $(TOP_BUILD)/views_%.sha
top-views: $(TOP_VIEWS)

# ============================================================================
# Slice netlist and constraints
# ============================================================================
# The routed slice's netlist comes from its final DEF, and its constraints
# from a session on the routed database, read as it is.
SLICE_VIEW_DB := $(abspath $(SLICE_BUILD)/7_route.odb)

$(SLICE_BUILD)/iotlb_slice.v: $(SLICE_BUILD)/final.def flow/common/netlist.tcl
	@echo "handoff: slice netlist"
	@NETLIST_DEF=$< NETLIST_OUT=$@ PLATFORM_DIR=$(PLATFORM_DIR) FLOW_VTS="$(FLOW_VTS)" \
	  FLOW_MACROS="$(FLOW_MACROS_iotlb_slice)" $(OPENROAD) -no_init -threads $(HANDOFF_THREADS) -exit flow/common/netlist.tcl \
	  > $(SLICE_BUILD)/logs/handoff_netlist.log 2>&1 || { rm -f $@; tail -20 $(SLICE_BUILD)/logs/handoff_netlist.log; exit 1; }
	@test -s $@ || { rm -f $@; exit 1; }

$(SLICE_BUILD)/handoff_sdc.sha: FORCE
	$(call content_stamp,$(SLICE_VIEW_DB) $(FLOW_SDC_iotlb_slice) $(TOP_FLOW)/slice_sdc.tcl flow/iotlb_slice/settings.tcl $(FLOW_COMMON),$(PNR) $(FLOW_VTS))

$(SLICE_BUILD)/iotlb_slice.sdc: $(SLICE_BUILD)/handoff_sdc.sha
	@test -n "$(PNR)" || { echo "handoff: PNR (the router's command) is not set by tools/tools.mk"; exit 1; }
	@echo "handoff: slice constraints"
	@FLOW_BLOCK=$(SLICE) FLOW_BUILD=$(SLICE_BUILD) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_THREADS=$(HANDOFF_THREADS) FLOW_VTS="$(FLOW_VTS)" FLOW_MACROS="$(FLOW_MACROS_iotlb_slice)" \
	  FLOW_SDC="$(FLOW_SDC_iotlb_slice)" SDC_OUT=$@ $(PNR) -exit $(TOP_FLOW)/slice_sdc.tcl \
	  > $(SLICE_BUILD)/logs/handoff_sdc.log 2>&1 || { rm -f $@; tail -20 $(SLICE_BUILD)/logs/handoff_sdc.log; exit 1; }
	@test -s $@ || { rm -f $@; exit 1; }

# ============================================================================
# Hand-off
# ============================================================================
# Each entry is source:name, the name being the file's name in the hand-off.
HANDOFF_FILES_iotlb_slice := \
  $(SLICE_BUILD)/final.gds:iotlb_slice.gds \
  $(SLICE_BUILD)/iotlb_slice.lef:iotlb_slice.lef \
  $(foreach name,slow typ fast,$(SLICE_BUILD)/iotlb_slice_$(name).lib:iotlb_slice_$(name).lib) \
  $(SLICE_BUILD)/iotlb_slice.v:iotlb_slice.v \
  $(foreach corner,SS TT FF,$(SLICE_BUILD)/7_route_$(corner).spef:iotlb_slice_$(corner).spef) \
  $(SLICE_BUILD)/iotlb_slice.sdc:iotlb_slice.sdc

HANDOFF_FILES_iotlb_top := \
  $(TOP_BUILD)/final.gds:iotlb_top.gds \
  $(TOP_BUILD)/iotlb_top.lef:iotlb_top.lef \
  $(foreach name,slow typ fast,$(TOP_BUILD)/iotlb_top_$(name).lib:iotlb_top_$(name).lib) \
  $(TOP_BUILD)/iotlb_top.v:iotlb_top.v \
  $(foreach corner,SS TT FF,$(TOP_BUILD)/iotlb_top.$(corner).spef:iotlb_top_$(corner).spef) \
  $(TOP_BUILD)/iotlb_top.sdc:iotlb_top.sdc

# The slice and the top's netlist come first, the top's layout next, and the
# views that read both last. The top's stages take their netlist without a
# rule of their own, so synth-top is named here.
HANDOFF_LAYOUTS := $(if $(filter 1,$(HANDOFF_REBUILD)),slice-gds slice-lef slice-views synth-top .WAIT top-gds .WAIT)

.PHONY: handoff
handoff: $(HANDOFF_LAYOUTS) top-views $(SLICE_BUILD)/iotlb_slice.v $(SLICE_BUILD)/iotlb_slice.sdc
	@rm -rf $(HANDOFF_ROOT) $(HANDOFF_ROOT).new
	@set -e; for block in iotlb_slice iotlb_top; do \
	  mkdir -p $(HANDOFF_ROOT).new/$$block; \
	  for entry in $(HANDOFF_FILES_iotlb_slice:%=iotlb_slice=%) $(HANDOFF_FILES_iotlb_top:%=iotlb_top=%); do \
	    owner=$${entry%%=*}; entry=$${entry#*=}; source=$${entry%%:*}; name=$${entry#*:}; \
	    [ "$$owner" = "$$block" ] || continue; \
	    if [ ! -s "$$source" ]; then \
	      echo "handoff: $$source is missing or empty, no hand-off written"; rm -rf $(HANDOFF_ROOT).new; exit 1; \
	    fi; \
	    cp "$$source" $(HANDOFF_ROOT).new/$$block/$$name; \
	  done; \
	done
	@commit=$$(git rev-parse --short HEAD) || { rm -rf $(HANDOFF_ROOT).new; exit 1; }; \
	  git diff --quiet HEAD || commit="$$commit, with uncommitted changes in the checkout"; \
	  cd $(HANDOFF_ROOT).new && { echo "commit $$commit"; sha256sum iotlb_slice/* iotlb_top/*; } > MANIFEST.txt
	@count=$$(grep -c '^[0-9a-f]\{64\}  ' $(HANDOFF_ROOT).new/MANIFEST.txt); \
	  if [ $$count -ne $(words $(HANDOFF_FILES_iotlb_slice) $(HANDOFF_FILES_iotlb_top)) ]; then \
	    echo "handoff: $$count files in the manifest"; rm -rf $(HANDOFF_ROOT).new; exit 1; fi
	@mv $(HANDOFF_ROOT).new $(HANDOFF_ROOT)
	@echo "handoff: $(HANDOFF_ROOT), $$(head -1 $(HANDOFF_ROOT)/MANIFEST.txt)"
	@cd $(HANDOFF_ROOT) && ls -l iotlb_slice iotlb_top

# ============================================================================
# Hand-off check
# ============================================================================
# Each block's views against each other and against its routed die, and
# every file against the manifest.
HANDOFF_CHECK = tclsh $(TOP_FLOW)/check_views.tcl block=$(1) lef=$(2)/$(1).lef netlist=$(3) \
  "libs=$(foreach name,slow typ fast,$(2)/$(1)_$(name).lib)" "spefs=$(foreach corner,SS TT FF,$(2)/$(1)_$(corner).spef)" \
  sdc=$(2)/$(1).sdc def=$(4)
HANDOFF_GDS_CHECK = $(PYTHON_EXE) $(TOP_FLOW)/check_gds.py $(1) $(2) $(HANDOFF_ROOT)/$(1)/$(1).lef

.PHONY: handoff-check handoff-check-bad
handoff-check:
	@test -s $(HANDOFF_ROOT)/MANIFEST.txt || { echo "handoff-check: no $(HANDOFF_ROOT)/MANIFEST.txt"; exit 1; }
	@cd $(HANDOFF_ROOT) && grep -v '^commit ' MANIFEST.txt | sha256sum --check --strict --quiet \
	  && echo "PASS manifest: $$(grep -c '^[0-9a-f]' MANIFEST.txt) files"
	@$(call HANDOFF_CHECK,iotlb_slice,$(HANDOFF_ROOT)/iotlb_slice,$(HANDOFF_ROOT)/iotlb_slice/iotlb_slice.v,$(SLICE_BUILD)/final.def)
	@$(call HANDOFF_GDS_CHECK,iotlb_slice,$(HANDOFF_ROOT)/iotlb_slice/iotlb_slice.gds)
	@$(call HANDOFF_CHECK,iotlb_top,$(HANDOFF_ROOT)/iotlb_top,$(HANDOFF_ROOT)/iotlb_top/iotlb_top.v,$(TOP_BUILD)/final.def)
	@$(call HANDOFF_GDS_CHECK,iotlb_top,$(HANDOFF_ROOT)/iotlb_top/iotlb_top.gds)

# The top's netlist with one port renamed and one turned must fail on both,
# and the slice's GDS must fail as the top's.
HANDOFF_BAD := tests/cases/handoff_bad
handoff-check-bad:
	@mkdir -p build/handoff_check
	@if $(call HANDOFF_GDS_CHECK,iotlb_top,$(HANDOFF_ROOT)/iotlb_slice/iotlb_slice.gds) > build/handoff_check/bad_gds.log 2>&1; then \
	  echo "handoff-check-bad: the check passed the slice's GDS as the top's"; exit 1; fi
	@grep -q "top cells \['iotlb_slice'\], not iotlb_top alone" build/handoff_check/bad_gds.log \
	  || { cat build/handoff_check/bad_gds.log; echo "handoff-check-bad: the GDS check did not name the wrong top cell"; exit 1; }
	@cat build/handoff_check/bad_gds.log
	@if $(call HANDOFF_CHECK,iotlb_top,$(HANDOFF_ROOT)/iotlb_top,$(HANDOFF_BAD)/iotlb_top.v,$(TOP_BUILD)/final.def) \
	  > build/handoff_check/bad.log 2>&1; then \
	  echo "handoff-check-bad: the check passed a netlist with a renamed and a turned port"; exit 1; fi
	@grep "^FAIL\|^  " build/handoff_check/bad.log
	@grep -q "LEF pin csr_irq is missing from the netlist" build/handoff_check/bad.log \
	  && grep -q "netlist pin csr_irq_n is not in the LEF" build/handoff_check/bad.log \
	  && grep -q "scan_en is input in the LEF and output in the netlist" build/handoff_check/bad.log \
	  || { echo "handoff-check-bad: the check did not name the planted faults"; exit 1; }
	@echo "handoff-check-bad: the check failed the planted faults, as it must"

# The bad netlist is the routed top's port list with the faults planted.
.PHONY: handoff-bad-case
handoff-bad-case: $(TOP_BUILD)/iotlb_top.v
	@mkdir -p $(HANDOFF_BAD)
	@{ echo "// ============================================================================"; \
	  echo "// iotlb_top.v : routed top ports with two planted faults"; \
	  echo "// ============================================================================"; \
	  echo ""; \
	  echo "// Written by make handoff-bad-case: csr_irq renamed, scan_en an output."; \
	  awk '/^ *wire /{exit} !/generated-by/{print}' $< \
	  | sed -e 's/\bcsr_irq\b/csr_irq_n/' -e 's/^ input scan_en;/ output scan_en;/'; \
	  echo "endmodule"; } > $(HANDOFF_BAD)/iotlb_top.v
