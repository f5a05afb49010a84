# ============================================================================
# tools.mk : tool commands, synthesis, equivalence and simulation
# ============================================================================

# The flow's own makefiles include this file too, so it reads once.
ifndef TOOLS_MK_READ
TOOLS_MK_READ := 1

# ============================================================================
# Tool commands
# ============================================================================
TOOL_THREADS ?= 4

SYNTH := gatesyn
PNR   := laypnr -threads $(TOOL_THREADS) -no_splash
SIM   := poppy sim --threads $(TOOL_THREADS)
EQUIV := eqcheck

ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib

# Options of the router's own, sourced by the flow's stages that use them
PNR_OPTIONS := tools/router_options.tcl

# ============================================================================
# Sources
# ============================================================================
# File lists come from the design descriptions, globs expanded in their order.
design_list = $(shell python3 -c 'import glob, json, sys; d = json.load(open(sys.argv[1])); print(" ".join(f for p in d$(2) for f in sorted(glob.glob(p))))' $(1))

SLICE_RTL := $(call design_list,designs/iotlb_slice.json,["files"])
TOP_RTL   := $(call design_list,designs/iotlb_top.json,["files"])
BENCH_SV  := $(call design_list,designs/iotlb_top.json,["bench"]["files"])
BENCH_INC := $(call design_list,designs/iotlb_top.json,["bench"]["inc"])
MODELS_SV := $(wildcard models/*.sv)

# Macro views at the slow corner, per level
SLICE_MACROS := fakeram_256x64 fakeram7_64x256
TOP_MACROS   := fakeram_256x64

# ============================================================================
# Content stamps
# ============================================================================
# A stamp holds the hash of its inputs and of the settings, and is rewritten
# only when that hash changes, so stages follow content and not dates.
# $(1): files, $(2): settings text.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: tools-always
tools-always:

# ============================================================================
# Synthesis
# ============================================================================
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_ROOT   := build/synth

# MISS_ENTRIES overrides the slice's RTL default when given.
MISS_ENTRIES ?=
SLICE_PARAMETERS := $(if $(MISS_ENTRIES),MISS_ENTRIES=$(MISS_ENTRIES))
SLICE_SYNTH_DIR  ?= $(SYNTH_ROOT)/iotlb_slice
TOP_SYNTH_DIR    ?= $(SYNTH_ROOT)/iotlb_top

# $(1): top, $(2): folder, $(3): SDC, $(4): macros, $(5): parameters, $(6): black boxes, $(7): RTL,
# $(8): choices of a base to build like
define synth_run
	@mkdir -p $(2)
	$(SYNTH) $(SYNTH_SCRIPT) top=$(1) out=$(2) sdc=$(3) lib_dir=$(ASAP7_LIB_DIR) threads=$(TOOL_THREADS) \
	  "macro_libs=$(4)" "parameters=$(5)" "blackboxes=$(6)" "like=$(8)" $(7) > $(2)/synth.log 2>&1 \
	  || { tail -20 $(2)/synth.log; exit 1; }
	cp $(3) $(2)/synth.sdc
	tools/synth_summary.sh $(2) | tee $(2)/summary.txt
endef

$(SLICE_SYNTH_DIR)/inputs.sha: tools-always
	$(call content_stamp,$(SLICE_RTL) constraints/iotlb_slice.sdc $(SYNTH_SCRIPT),$(SLICE_PARAMETERS) $(TOOL_THREADS))

$(SLICE_SYNTH_DIR)/synth.v: $(SLICE_SYNTH_DIR)/inputs.sha
	$(call synth_run,iotlb_slice,$(SLICE_SYNTH_DIR),constraints/iotlb_slice.sdc,$(SLICE_MACROS),$(SLICE_PARAMETERS),,$(SLICE_RTL))

$(TOP_SYNTH_DIR)/inputs.sha: tools-always
	$(call content_stamp,$(TOP_RTL) constraints/iotlb_top.sdc $(SYNTH_SCRIPT),$(TOOL_THREADS))

$(TOP_SYNTH_DIR)/synth.v: $(TOP_SYNTH_DIR)/inputs.sha
	$(call synth_run,iotlb_top,$(TOP_SYNTH_DIR),constraints/iotlb_top.sdc,$(TOP_MACROS),,iotlb_slice,$(TOP_RTL))

.PHONY: synth-slice synth-top
synth-slice: $(SLICE_SYNTH_DIR)/synth.v
synth-top: $(TOP_SYNTH_DIR)/synth.v

# ============================================================================
# ECO revisions
# ============================================================================
# The patches are applied to copies of rtl/ and each copy is synthesized like
# the base netlist, to count what it adds (eco_delta.txt). The top's copy takes
# the slice patches as well, so that its testbench simulates ECO slices, while
# its synthesis keeps the slice as a black box.
ECO_ROOT := $(SYNTH_ROOT)/eco

ECO_SLICE_PATCHES := $(sort $(wildcard eco/iotlb_slice/*.patch))
ECO_TOP_PATCHES   := $(ECO_SLICE_PATCHES) $(sort $(wildcard eco/iotlb_top/*.patch))
ECO_RTL_FILES     := $(sort $(wildcard rtl/*/*.sv))

# $(1): level, $(2): patches
define eco_copy
	rm -rf $(ECO_ROOT)/$(1)/rtl $(ECO_ROOT)/$(1)/rtl.done && mkdir -p $(ECO_ROOT)/$(1) && cp -r rtl $(ECO_ROOT)/$(1)/rtl
	set -e; for patch in $(2); do \
	  patch -d $(ECO_ROOT)/$(1) -p1 --fuzz=0 --quiet --no-backup-if-mismatch < $$patch; done
	touch $(ECO_ROOT)/$(1)/rtl.done
endef

eco_rtl = $(patsubst rtl/%,$(ECO_ROOT)/$(1)/rtl/%,$(2))

$(ECO_ROOT)/iotlb_slice/rtl.sha: tools-always
	$(call content_stamp,$(ECO_RTL_FILES) $(ECO_SLICE_PATCHES),)

$(ECO_ROOT)/iotlb_slice/rtl.done: $(ECO_ROOT)/iotlb_slice/rtl.sha
	$(call eco_copy,iotlb_slice,$(ECO_SLICE_PATCHES))

$(ECO_ROOT)/iotlb_top/rtl.sha: tools-always
	$(call content_stamp,$(ECO_RTL_FILES) $(ECO_TOP_PATCHES),)

$(ECO_ROOT)/iotlb_top/rtl.done: $(ECO_ROOT)/iotlb_top/rtl.sha
	$(call eco_copy,iotlb_top,$(ECO_TOP_PATCHES))

.PHONY: eco-rtl
eco-rtl: $(ECO_ROOT)/iotlb_slice/rtl.done $(ECO_ROOT)/iotlb_top/rtl.done

# $(1): base folder, $(2): ECO folder
define eco_delta
	paste -d '|' $(1)/summary.txt $(2)/summary.txt | awk -F'|' '$$1 ~ /cells|logic|flip-flops|area/ { \
	  printf "%-24s %10s %10s %+10.1f\n", substr($$1, 1, 24), substr($$1, 25) + 0, substr($$2, 25) + 0, \
	    substr($$2, 25) - substr($$1, 25) }' | tee $(2)/eco_delta.txt
endef

$(ECO_ROOT)/iotlb_slice/inputs.sha: tools-always
	$(call content_stamp,$(SLICE_RTL) $(ECO_SLICE_PATCHES) constraints/iotlb_slice.sdc $(SYNTH_SCRIPT),$(SLICE_PARAMETERS) $(TOOL_THREADS))

$(ECO_ROOT)/iotlb_slice/synth.v: $(ECO_ROOT)/iotlb_slice/inputs.sha $(ECO_ROOT)/iotlb_slice/rtl.done $(SLICE_SYNTH_DIR)/synth.v
	$(call synth_run,iotlb_slice,$(ECO_ROOT)/iotlb_slice,constraints/iotlb_slice.sdc,$(SLICE_MACROS),$(SLICE_PARAMETERS),,$(call eco_rtl,iotlb_slice,$(SLICE_RTL)),$(SLICE_SYNTH_DIR)/choices.txt)
	$(call eco_delta,$(SLICE_SYNTH_DIR),$(ECO_ROOT)/iotlb_slice)

$(ECO_ROOT)/iotlb_top/inputs.sha: tools-always
	$(call content_stamp,$(TOP_RTL) $(ECO_TOP_PATCHES) constraints/iotlb_top.sdc $(SYNTH_SCRIPT),$(TOOL_THREADS))

$(ECO_ROOT)/iotlb_top/synth.v: $(ECO_ROOT)/iotlb_top/inputs.sha $(ECO_ROOT)/iotlb_top/rtl.done $(TOP_SYNTH_DIR)/synth.v
	$(call synth_run,iotlb_top,$(ECO_ROOT)/iotlb_top,constraints/iotlb_top.sdc,$(TOP_MACROS),,iotlb_slice,$(call eco_rtl,iotlb_top,$(TOP_RTL)),$(TOP_SYNTH_DIR)/choices.txt)
	$(call eco_delta,$(TOP_SYNTH_DIR),$(ECO_ROOT)/iotlb_top)

.PHONY: synth-eco-slice synth-eco-top
synth-eco-slice: $(ECO_ROOT)/iotlb_slice/synth.v
synth-eco-top: $(ECO_ROOT)/iotlb_top/synth.v

# ============================================================================
# Equivalence
# ============================================================================
# The checker refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real build folder with copies of its inputs in in/.
EQUIV_WALL_S ?= 3600

# $(1): level, $(2): folder, $(3): macros, $(4): parameters, $(5): black boxes, $(6): RTL
define equiv_run
	rm -rf $(2)/equiv $(2)/equiv.pass && mkdir -p $(2)/equiv/in
	$(SYNTH) ref --top $(1) $(foreach lib,$(call synth_libs,$(3)),--lib $(lib)) \
	  $(foreach p,$(4),-G $(p)) $(foreach box,$(5),--blackbox $(box)) \
	  -o $(2)/equiv/in/ref.v --findings $(2)/equiv/findings.txt $(6) > $(2)/equiv/ref.log 2>&1 \
	  || { tail -20 $(2)/equiv/ref.log; exit 1; }
	cp $(2)/synth.v $(2)/equiv/in/synth.v
	cp -r $(2)/stages $(2)/equiv/in/stages
	sed -e 's|@TOP@|$(1)|g' -e 's|@LIBS@|$(call yaml_list,$(call synth_libs,$(3)))|' \
	  -e 's|@THREADS@|$(TOOL_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' tools/equiv_$(1).yaml > $(2)/equiv/job.yaml
	cd $$(realpath $(2)/equiv) && $(EQUIV) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; echo "equivalence of $(1): exit $$status" | tee result.txt; test $$status -eq 0
	touch $(2)/equiv.pass
endef

synth_libs = $(sort $(wildcard $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
  $(ASAP7_LIB_DIR)/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))) \
  $(foreach macro,$(1),$(ASAP7_LIB_DIR)/NLDM/$(macro).lib)
yaml_list = [$(subst $(eval) ,$(comma) ,$(strip $(foreach f,$(1),"$(f)")))]
comma := ,

$(SLICE_SYNTH_DIR)/equiv.pass: $(SLICE_SYNTH_DIR)/synth.v tools/equiv_iotlb_slice.yaml
	$(call equiv_run,iotlb_slice,$(SLICE_SYNTH_DIR),$(SLICE_MACROS),$(SLICE_PARAMETERS),,$(SLICE_RTL))

$(TOP_SYNTH_DIR)/equiv.pass: $(TOP_SYNTH_DIR)/synth.v tools/equiv_iotlb_top.yaml
	$(call equiv_run,iotlb_top,$(TOP_SYNTH_DIR),$(TOP_MACROS),,iotlb_slice,$(TOP_RTL))

.PHONY: equiv-slice equiv-top
equiv-slice: $(SLICE_SYNTH_DIR)/equiv.pass
equiv-top: $(TOP_SYNTH_DIR)/equiv.pass

# The slice's placed netlist, with its scan chains, against the RTL
SLICE_GPL_NETLIST ?= build/flow/iotlb_slice/4_gpl.v
SLICE_GPL_DIR     ?= $(SYNTH_ROOT)/iotlb_slice_gpl

$(SLICE_GPL_DIR)/equiv.pass: $(SLICE_GPL_NETLIST) $(SLICE_SYNTH_DIR)/synth.v tools/equiv_iotlb_slice_gpl.yaml tools/strip_outputs.tcl
	rm -rf $(SLICE_GPL_DIR)/equiv $@ && mkdir -p $(SLICE_GPL_DIR)/equiv/in
	$(SYNTH) ref --top iotlb_slice $(foreach lib,$(call synth_libs,$(SLICE_MACROS)),--lib $(lib)) \
	  $(foreach p,$(SLICE_PARAMETERS),-G $(p)) --remove-port scan_out \
	  -o $(SLICE_GPL_DIR)/equiv/in/ref.v --findings $(SLICE_GPL_DIR)/equiv/findings.txt $(SLICE_RTL) \
	  > $(SLICE_GPL_DIR)/equiv/ref.log 2>&1 || { tail -20 $(SLICE_GPL_DIR)/equiv/ref.log; exit 1; }
	tclsh tools/strip_outputs.tcl $(SLICE_GPL_NETLIST) $(SLICE_GPL_DIR)/equiv/in/net.v scan_out
	cp -r $(SLICE_SYNTH_DIR)/stages $(SLICE_GPL_DIR)/equiv/in/stages
	sed -e 's|@TOP@|iotlb_slice|g' -e 's|@LIBS@|$(call yaml_list,$(call synth_libs,$(SLICE_MACROS)))|' \
	  -e 's|@THREADS@|$(TOOL_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' tools/equiv_iotlb_slice_gpl.yaml > $(SLICE_GPL_DIR)/equiv/job.yaml
	cd $$(realpath $(SLICE_GPL_DIR)/equiv) && $(EQUIV) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; echo "equivalence of the placed slice: exit $$status" | tee result.txt; test $$status -eq 0
	touch $@

.PHONY: equiv-slice-gpl
equiv-slice-gpl: $(SLICE_GPL_DIR)/equiv.pass

# ============================================================================
# Simulation
# ============================================================================
# The testbench on the RTL, one run: make sim TEST=workload SEED=1
# PLUSARGS adds more, such as +phase=1 or +eco.
TEST          ?= workload
SEED          ?= 1
PLUSARGS      ?=
SIM_PERIOD_NS ?= 0.888
SIM_DIR       := build/sim

.PHONY: sim
sim:
	@mkdir -p $(SIM_DIR)
	$(SIM) --top iotlb_tb --seed $(SEED) $(foreach dir,$(BENCH_INC),-I $(dir)) \
	  $(TOP_RTL) $(MODELS_SV) $(BENCH_SV) +test=$(TEST) +seed=$(SEED) +period_ns=$(SIM_PERIOD_NS) $(PLUSARGS) \
	  > $(SIM_DIR)/$(TEST)_$(SEED).log 2>&1; \
	  status=$$?; tail -20 $(SIM_DIR)/$(TEST)_$(SEED).log; exit $$status

# Four-state check that no control output is unknown after reset, and the
# same check on a case without reset, which must fail.
XCHECK_DIR := build/xcheck
XCHECK_RUN  = tclsh $(CURDIR)/tb/xcheck/run.tcl "$(SIM) --top iotlb_xcheck --seed 1"
XCHECK_SRC  = $(addprefix $(CURDIR)/,$(TOP_RTL) $(MODELS_SV)) $(CURDIR)/tb/xcheck/iotlb_xcheck.sv

.PHONY: xcheck xcheck-case
xcheck:
	@mkdir -p $(XCHECK_DIR)
	cd $(XCHECK_DIR) && $(XCHECK_RUN) $(XCHECK_SRC)

xcheck-case:
	@mkdir -p $(XCHECK_DIR)
	cd $(XCHECK_DIR) && if $(XCHECK_RUN) $(CURDIR)/tests/cases/xcheck_no_reset.args $(XCHECK_SRC); then \
	  echo "xcheck-case: the check passed a design run without reset"; exit 1; \
	else echo "xcheck-case: the check failed, as it must"; fi

endif
