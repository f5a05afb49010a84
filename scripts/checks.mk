# ============================================================================
# checks.mk : the project's own sign-off scripts
# ============================================================================

-include tools/scan_sim.mk

OPENROAD     ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECK_ROOT   := build/checks
CHECK_THREADS ?= 4

# Run record: stage file, its SHA-1 and the commit it was made from
check_record = echo "run: $(1) sha1 $$(sha1sum < $(1) | cut -c1-8) commit $$(git rev-parse --short HEAD)"

# ============================================================================
# Scan shift
# ============================================================================
# Chains are traced on the latest stage that has them, and the netlist is
# written from the same DEF, so the simulated chains are the layout's.
SCAN_SLICE_DEF ?= $(firstword $(wildcard build/flow/iotlb_slice/final.def) \
                    $(lastword $(sort $(wildcard build/flow/iotlb_slice/[4-9]_*.def))))
SCAN_TOP_DEF   ?= $(firstword $(wildcard build/flow/iotlb_top/final.def) \
                    $(lastword $(sort $(wildcard build/flow/iotlb_top/[3-9]_*.def))))
SCAN_MODELS    := $(CURDIR)/models/fakeram_256x64.sv $(CURDIR)/models/fakeram7_64x256.sv
SCAN_CELLS     := $(CHECK_ROOT)/cells/asap7_L.v $(CHECK_ROOT)/cells/asap7_SL.v
SCAN_BENCH     := $(CURDIR)/scripts/scan_shift_tb.sv

# The kit ships RVT models only, so the copies take the LVT and SLVT names.
$(CHECK_ROOT)/cells/asap7_%.v:
	@mkdir -p $(@D)
	cat $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v \
	  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@.tmp && mv $@.tmp $@

# $(1): folder, $(2): DEF, $(3): first chain, $(4): chains, $(5): LEFs, $(6): block chain table
define scan_trace
	@mkdir -p $(1)
	@test -f "$(2)" || { echo "scan: no stage DEF '$(2)'"; exit 1; }
	@$(call check_record,$(2)) | tee $(1)/run.txt
	CHECK_OUT=$(1) CHECK_DEF=$(2) CHECK_FIRST_CHAIN=$(3) CHECK_CHAINS=$(4) CHECK_LEFS="$(5)" \
	  CHECK_BLOCK_CHAINS=$(6) CHECK_THREADS=$(CHECK_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -exit scripts/scan_chains.tcl > $(1)/trace.log 2>&1 \
	  || { grep -E "^(FAIL|Error|\[ERROR)" $(1)/trace.log; exit 1; }
endef

# $(1): folder, $(2): bench top, $(3): netlists, $(4): chain table, $(5): log
define scan_run
	(cd $(1) && $(call SCAN_SIM,$(2)) $(addprefix $(CURDIR)/,$(SCAN_CELLS)) $(SCAN_MODELS) $(3) $(SCAN_BENCH) \
	  +chains=$(4) > $(5) 2>&1; status=$$?; grep -E "^chain|^SCAN|rror" $(5) | head -80; \
	  test $$status -eq 0 && grep -q "^SCAN PASS" $(5) && ! grep -q "^SCAN FAIL" $(5))
endef

SLICE_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
TOP_LEFS   := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(CURDIR)/build/flow/iotlb_slice/iotlb_slice.lef

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-bad
scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: $(SCAN_CELLS)
	$(call scan_trace,$(CHECK_ROOT)/scan_slice,$(SCAN_SLICE_DEF),0,10,$(SLICE_LEFS),)
	$(call scan_run,$(CHECK_ROOT)/scan_slice,scan_shift_slice,netlist.v,chains.txt,shift.log)

# Every top chain, the slices' 40 included, with the slice netlist in place
# of its abstract.
scan-shift-top: scan-shift-slice
	$(call scan_trace,$(CHECK_ROOT)/scan_top,$(SCAN_TOP_DEF),0,64,$(TOP_LEFS),$(CURDIR)/$(CHECK_ROOT)/scan_slice/chains.txt)
	$(call scan_run,$(CHECK_ROOT)/scan_top,scan_shift_top,../scan_slice/netlist.v netlist.v,chains.txt,shift.log)

# Must fail: a chain table one flip-flop short on chain 4 and inverting on
# chain 7, against the slice's real chains.
scan-shift-bad: scan-shift-slice
	@if $(call scan_run,$(CHECK_ROOT)/scan_slice,scan_shift_slice,netlist.v,$(CURDIR)/tests/cases/scripts_scan_bad_chains.txt,shift_bad.log); then \
	  echo "scan-shift-bad: the check passed a wrong chain table"; exit 1; \
	elif grep -q "^SCAN FAIL" $(CHECK_ROOT)/scan_slice/shift_bad.log; then \
	  echo "scan-shift-bad: the check failed, as it must"; \
	else echo "scan-shift-bad: the run ended before its comparison"; exit 1; fi

# ============================================================================
# Targets: SLVT share, channels and strip
# ============================================================================
TARGETS_SLICE_DEF ?= $(SCAN_SLICE_DEF)
TARGETS_TOP_DEF   ?= $(SCAN_TOP_DEF)

# $(1): level, $(2): DEF, $(3): LEFs, $(4): log
targets_run = mkdir -p $(CHECK_ROOT)/targets && \
  { test -f "$(2)" || { echo "targets: no DEF '$(2)'"; false; }; } && \
  $(call check_record,$(2)) && \
  { CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_LEFS="$(3)" CHECK_THREADS=$(CHECK_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
    $(OPENROAD) -no_init -exit scripts/targets.tcl > $(4) 2>&1; status=$$?; \
    grep -E "^(PASS|FAIL|targets)|ERROR" $(4); test $$status -eq 0 && grep -q "^targets $(1): PASS" $(4); }

.PHONY: targets targets-bad
targets:
	@$(call targets_run,slice,$(TARGETS_SLICE_DEF),$(SLICE_LEFS),$(CHECK_ROOT)/targets/slice.log)
	@$(call targets_run,top,$(TARGETS_TOP_DEF),$(TOP_LEFS),$(CHECK_ROOT)/targets/top.log)

# Must fail: an outline with 15 um channels, a 60 um strip and half its
# cells SLVT.
targets-bad:
	@if $(call targets_run,top,tests/cases/scripts_targets_bad.def,$(TOP_LEFS),$(CHECK_ROOT)/targets/bad.log); then \
	  echo "targets-bad: the check passed a bad outline"; exit 1; \
	elif [ "$$(grep -c '^FAIL' $(CHECK_ROOT)/targets/bad.log)" -eq 3 ]; then \
	  echo "targets-bad: every target failed, as it must"; \
	else echo "targets-bad: the run did not judge all three targets"; exit 1; fi

# ============================================================================
# Flat timing across the hierarchy
# ============================================================================
# Routed stages bring their extracted SPEF. Until the top is routed its wires
# are estimated from placement, and the report says so.
FLAT_ROOT          := $(CHECK_ROOT)/flat
FLAT_SLICE_DEF     ?= $(SCAN_SLICE_DEF)
FLAT_SLICE_SPEF_SS ?= build/flow/iotlb_slice/7_route_SS.spef
FLAT_SLICE_SPEF_FF ?= build/flow/iotlb_slice/7_route_FF.spef
FLAT_TOP_DEF       ?= $(SCAN_TOP_DEF)
FLAT_TOP_SPEF_SS   ?= $(wildcard build/flow/iotlb_top/6_route_slow.spef)
FLAT_TOP_SPEF_FF   ?= $(wildcard build/flow/iotlb_top/6_route_fast.spef)
FLAT_MODES         := func shift

flat_estimate   := $(if $(FLAT_TOP_SPEF_SS),0,1)
flat_top_ss     := $(if $(FLAT_TOP_SPEF_SS),$(FLAT_TOP_SPEF_SS),$(FLAT_ROOT)/top/estimated.spef)
flat_top_ff     := $(if $(FLAT_TOP_SPEF_FF),$(FLAT_TOP_SPEF_FF),$(FLAT_ROOT)/top/estimated.spef)
flat_propagated := $(if $(filter %_cts.def %_route.def %/final.def,$(FLAT_TOP_DEF)),1,0)
flat_lib_dir    := $(PLATFORM_DIR)/lib/NLDM

# Run-time library copies. The clock gate's falling arcs lose their 'when',
# which otherwise hides the rising arc and gives ctl_clk no latency in shift.
$(FLAT_ROOT)/libs/asap7sc7p5t_SEQ_%.lib:
	@mkdir -p $(@D)
	awk '/timing_type : combinational_fall;/ { print; if ((getline line) > 0 && line !~ /^[ \t]*when :/) print line; next } \
	  { print }' $(flat_lib_dir)/asap7sc7p5t_SEQ_$*_nldm_220123.lib > $@.tmp && mv $@.tmp $@

# The macros have one typical view, which both corners take.
flat_libs = $(sort $(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT SLVT,\
  $(flat_lib_dir)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib.gz)))) \
  $(foreach vt,LVT SLVT,$(FLAT_ROOT)/libs/asap7sc7p5t_SEQ_$(vt)_$(1).lib) \
  $(flat_lib_dir)/fakeram_256x64.lib $(flat_lib_dir)/fakeram7_64x256.lib
FLAT_LIBS_SS := $(call flat_libs,SS)
FLAT_LIBS_FF := $(call flat_libs,FF)

# $(1): level folder, $(2): DEF, $(3): LEFs, $(4): estimate
define flat_export
	@mkdir -p $(FLAT_ROOT)/$(1)
	@test -f "$(2)" || { echo "flat: no DEF '$(2)'"; exit 1; }
	@$(call check_record,$(2)) | tee $(FLAT_ROOT)/$(1)/run.txt
	CHECK_OUT=$(FLAT_ROOT)/$(1) CHECK_DEF=$(2) CHECK_LEFS="$(3)" CHECK_ESTIMATE=$(4) CHECK_LIBS="$(FLAT_LIBS_SS)" \
	  CHECK_THREADS=$(CHECK_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -exit scripts/flat_export.tcl > $(FLAT_ROOT)/$(1)/export.log 2>&1 \
	  || { grep -E "ERROR|Error" $(FLAT_ROOT)/$(1)/export.log; exit 1; }
endef

# Each corner's parasitics are joined into one flat file, in which every net
# that crosses a slice boundary is whole (flat_spef.py). FLAT_PARASITIC_STYLE
# = split reads each level's file apart instead, as this check did before,
# and is kept only to show what that reading missed.
FLAT_PARASITIC_STYLE ?= whole
FLAT_VIEW_SS ?= build/flow/iotlb_slice/iotlb_slice_slow.lib
FLAT_VIEW_FF ?= build/flow/iotlb_slice/iotlb_slice_fast.lib

.PHONY: flat-timing flat-timing-bad
flat-timing: $(filter $(FLAT_ROOT)/%,$(FLAT_LIBS_SS) $(FLAT_LIBS_FF))
	$(call flat_export,slice,$(FLAT_SLICE_DEF),$(SLICE_LEFS),0)
	$(call flat_export,top,$(FLAT_TOP_DEF),$(TOP_LEFS),$(flat_estimate))
	@for spef in $(FLAT_SLICE_SPEF_SS) $(FLAT_SLICE_SPEF_FF) $(flat_top_ss) $(flat_top_ff); do \
	  test -f $$spef || { echo "flat: no parasitics '$$spef'"; exit 1; }; \
	  $(call check_record,$$spef); done
	@set -e; for corner in slow fast; do \
	  case $$corner in slow) slice=$(FLAT_SLICE_SPEF_SS); top=$(flat_top_ss);; \
	    *) slice=$(FLAT_SLICE_SPEF_FF); top=$(flat_top_ff);; esac; \
	  python3 scripts/flat_spef.py $$slice $$top $(FLAT_ROOT)/flat_$$corner.spef; done
	@set -e; for mode in $(FLAT_MODES); do for corner in slow fast; do \
	  case $$corner in slow) libs="$(FLAT_LIBS_SS)"; slice=$(FLAT_SLICE_SPEF_SS); top=$(flat_top_ss);; \
	    *) libs="$(FLAT_LIBS_FF)"; slice=$(FLAT_SLICE_SPEF_FF); top=$(flat_top_ff);; esac; \
	  echo "flat: $$mode $$corner"; \
	  MODE=$$mode CHECK_CORNER=$$corner CHECK_OUT=$(FLAT_ROOT) CHECK_PROPAGATED=$(flat_propagated) \
	  CHECK_PARASITICS=$(if $(filter 1,$(flat_estimate)),estimated,extracted) CHECK_LIBS="$$libs" \
	  CHECK_PARASITIC_STYLE=$(FLAT_PARASITIC_STYLE) CHECK_FLAT_SPEF=$(FLAT_ROOT)/flat_$$corner.spef \
	  CHECK_SLICE_NETLIST=$(FLAT_ROOT)/slice/netlist.v CHECK_TOP_NETLIST=$(FLAT_ROOT)/top/netlist.v \
	  CHECK_SDC=constraints/iotlb_top.sdc CHECK_SLICE_SPEF=$$slice CHECK_TOP_SPEF=$$top \
	  sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl \
	    > $(FLAT_ROOT)/$${mode}_$$corner.log 2>&1 || { grep -E "^Error" $(FLAT_ROOT)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	tclsh scripts/flat_summary.tcl $(foreach mode,$(FLAT_MODES),$(foreach corner,slow fast,$(FLAT_ROOT)/flat_$(mode)_$(corner).rpt))

# Slack at every slice pin through the views against flat timing: setup at
# SS and hold at FF, in both modes, each pin read by its worst path (see
# boundary_paths.tcl). Runs after flat-timing, whose netlists and joined
# parasitics it reads. BOUNDARY_SHARDS sessions share each view table, and
# the flat reading then searches groups of pins (boundary_flat.tcl).
BOUNDARY_SHARDS ?= 3
.PHONY: boundary-correlation boundary-correlation-bad
boundary-correlation:
	@rm -f $(FLAT_ROOT)/boundary_correlation.txt; failed=0; \
	for mode in $(FLAT_MODES); do for corner in slow fast; do \
	  case $$corner in slow) libs="$(FLAT_LIBS_SS)"; view=$(FLAT_VIEW_SS); top=$(flat_top_ss); slice=$(FLAT_SLICE_SPEF_SS); check=setup;; \
	    *) libs="$(FLAT_LIBS_FF)"; view=$(FLAT_VIEW_FF); top=$(flat_top_ff); slice=$(FLAT_SLICE_SPEF_FF); check=hold;; esac; \
	  test -f $(FLAT_ROOT)/flat_$$corner.spef || { echo "boundary: no flat parasitics, run flat-timing first"; exit 1; }; \
	  $(call check_record,$$view) | tee -a $(FLAT_ROOT)/boundary_correlation.txt; \
	  table=$(FLAT_ROOT)/boundary_view_$${mode}_$$corner; pids=""; \
	  for shard in $$(seq 0 $$(( $(BOUNDARY_SHARDS) - 1 ))); do \
	    MODE=$$mode CHECK_CORNER=$$corner CHECK_LIBS="$$libs" CHECK_SLICE_VIEW=$$view \
	    CHECK_TOP_NETLIST=$(FLAT_ROOT)/top/netlist.v CHECK_TOP_SPEF=$$top CHECK_SDC=constraints/iotlb_top.sdc \
	    CHECK_SHARD="$$shard $(BOUNDARY_SHARDS)" CHECK_BOUNDARY_CSV=$$table.$$shard.csv \
	    sta -no_init -no_splash -threads 1 -exit scripts/boundary_view.tcl > $$table.$$shard.log 2>&1 & \
	    pids="$$pids $$!"; done; \
	  for pid in $$pids; do wait $$pid || { cat $$table.*.log | grep -E "^Error"; echo "boundary: a view session failed"; exit 1; }; done; \
	  head -n 1 $$table.0.csv > $$table.csv; \
	  for shard in $$(seq 0 $$(( $(BOUNDARY_SHARDS) - 1 ))); do tail -n +2 $$table.$$shard.csv >> $$table.csv; done; \
	  MODE=$$mode CHECK_CORNER=$$corner CHECK_PROPAGATED=$(flat_propagated) CHECK_LIBS="$$libs" \
	  CHECK_PARASITICS=$(if $(filter 1,$(flat_estimate)),estimated,extracted) CHECK_PARASITIC_STYLE=$(FLAT_PARASITIC_STYLE) \
	  CHECK_FLAT_SPEF=$(FLAT_ROOT)/flat_$$corner.spef CHECK_SLICE_SPEF=$$slice \
	  CHECK_SLICE_NETLIST=$(FLAT_ROOT)/slice/netlist.v CHECK_TOP_NETLIST=$(FLAT_ROOT)/top/netlist.v \
	  CHECK_SDC=constraints/iotlb_top.sdc CHECK_TOP_SPEF=$$top CHECK_BOUNDARY_VIEW=$$table.csv \
	  CHECK_BOUNDARY_CSV=$(FLAT_ROOT)/boundary_flat_$${mode}_$$corner.csv \
	  sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/boundary_flat.tcl \
	    > $(FLAT_ROOT)/boundary_flat_$${mode}_$$corner.log 2>&1 \
	    || { grep -E "^Error" $(FLAT_ROOT)/boundary_flat_$${mode}_$$corner.log; exit 1; }; \
	  tail -n 1 $(FLAT_ROOT)/boundary_flat_$${mode}_$$corner.log >> $(FLAT_ROOT)/boundary_correlation.txt; \
	  python3 scripts/boundary_compare.py $$table.csv $(FLAT_ROOT)/boundary_flat_$${mode}_$$corner.csv \
	    "$$check $$corner $$mode" >> $(FLAT_ROOT)/boundary_correlation.txt 2>&1 || failed=1; \
	done; done; cat $(FLAT_ROOT)/boundary_correlation.txt; \
	echo "boundary correlation: $$(test $$failed -eq 0 && echo PASS || echo FAIL)"; exit $$failed

# Must fail: a pin whose slack through the views is less than the 8 ps that
# the views hide on another pin, and a group whose bound alone exceeds it
boundary-correlation-bad:
	@mkdir -p $(FLAT_ROOT)
	@if python3 scripts/boundary_compare.py tests/cases/scripts_boundary_view.csv tests/cases/scripts_boundary_flat.csv \
	    "hold bad" > $(FLAT_ROOT)/boundary_bad.log 2>&1; then \
	  cat $(FLAT_ROOT)/boundary_bad.log; echo "boundary-correlation-bad: the comparison passed"; exit 1; \
	elif grep -q "^FAIL hold bad: least slack through the views 5.0 ps (u_slice0/a), largest hidden by them 8.0 ps (u_slice0/b)" $(FLAT_ROOT)/boundary_bad.log; then \
	  tail -n 1 $(FLAT_ROOT)/boundary_bad.log; echo "boundary-correlation-bad: the comparison failed, as it must"; \
	else cat $(FLAT_ROOT)/boundary_bad.log; echo "boundary-correlation-bad: the comparison failed for another reason"; exit 1; fi
	@if python3 scripts/boundary_compare.py tests/cases/scripts_boundary_view.csv tests/cases/scripts_boundary_group.csv \
	    "hold group" > $(FLAT_ROOT)/boundary_group.log 2>&1; then \
	  cat $(FLAT_ROOT)/boundary_group.log; echo "boundary-correlation-bad: the grouped comparison passed"; exit 1; \
	elif grep -q "^FAIL hold group: least slack through the views 5.0 ps (u_slice0/a), largest hidden by them 8.0 ps (at most, group of 2 pins)" $(FLAT_ROOT)/boundary_group.log; then \
	  tail -n 1 $(FLAT_ROOT)/boundary_group.log; echo "boundary-correlation-bad: the grouped comparison failed, as it must"; \
	else cat $(FLAT_ROOT)/boundary_group.log; echo "boundary-correlation-bad: the grouped comparison failed for another reason"; exit 1; fi

# The ECO revision: both ECO levels, flat, with the same limits
FLAT_ECO = FLAT_ROOT=$(CHECK_ROOT)/flat_eco \
  FLAT_SLICE_DEF=build/flow/iotlb_slice_eco/final.def FLAT_TOP_DEF=build/flow/iotlb_top_eco/final.def \
  FLAT_SLICE_SPEF_SS=build/flow/iotlb_slice_eco/7_route_SS.spef FLAT_SLICE_SPEF_FF=build/flow/iotlb_slice_eco/7_route_FF.spef \
  FLAT_TOP_SPEF_SS=build/flow/iotlb_top_eco/6_route_slow.spef FLAT_TOP_SPEF_FF=build/flow/iotlb_top_eco/6_route_fast.spef \
  FLAT_VIEW_SS=build/flow/iotlb_slice_eco/iotlb_slice_slow.lib FLAT_VIEW_FF=build/flow/iotlb_slice_eco/iotlb_slice_fast.lib \
  TOP_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(CURDIR)/build/flow/iotlb_slice_eco/iotlb_slice.lef"

.PHONY: flat-timing-eco boundary-correlation-eco
flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing $(FLAT_ECO)

boundary-correlation-eco:
	$(MAKE) --no-print-directory boundary-correlation $(FLAT_ECO)

# $(1): report, $(2): log, $(3): line that the log must hold, $(4): case
define flat_bad
	@if tclsh scripts/flat_summary.tcl $(1) > $(2) 2>&1; then \
	  cat $(2); echo "flat-timing-bad: the summary passed $(4)"; exit 1; \
	elif grep -q "$(3)" $(2); then \
	  cat $(2); echo "flat-timing-bad: the summary failed on $(4), as it must"; \
	else cat $(2); echo "flat-timing-bad: the summary failed for another reason"; exit 1; fi
endef

# Must fail: a report whose fast-corner hold section is missing, and one
# whose boundary nets were read in part.
flat-timing-bad:
	@mkdir -p $(FLAT_ROOT)
	$(call flat_bad,tests/cases/scripts_flat_missing.rpt,$(FLAT_ROOT)/bad.log,hold fast func: section missing,a report with a missing section)
	$(call flat_bad,tests/cases/scripts_flat_partial.rpt,$(FLAT_ROOT)/bad_partial.log,drivers with partial parasitics,boundary nets read in part)

# ============================================================================
# IR drop of both levels together
# ============================================================================
# Each level's drop is that of its own whole sign-off run.
IR_TOP_REPORT   ?= build/signoff/iotlb_top/report.json
IR_SLICE_REPORT ?= build/signoff/iotlb_slice/report.json

.PHONY: ir-split ir-split-bad
ir-split:
	tclsh scripts/ir_split.tcl $(IR_TOP_REPORT) $(IR_SLICE_REPORT)

# The ECO revision's sum, from its two whole runs
.PHONY: ir-split-eco
ir-split-eco:
	tclsh scripts/ir_split.tcl build/signoff/iotlb_top_eco/report.json build/signoff/iotlb_slice_eco/report.json

# Must fail: 2.6% at the top and 0.7% in the slice.
ir-split-bad:
	@if tclsh scripts/ir_split.tcl tests/cases/scripts_ir_over/top.json tests/cases/scripts_ir_over/slice.json; then \
	  echo "ir-split-bad: the check passed 3.3%"; exit 1; \
	else echo "ir-split-bad: the check failed, as it must"; fi

# ============================================================================
# All of the project's own checks
# ============================================================================
.PHONY: checks checks-bad
CHECKS     := scan-shift targets flat-timing boundary-correlation ir-split xcheck
CHECKS_BAD := scan-shift-bad targets-bad flat-timing-bad boundary-correlation-bad ir-split-bad xcheck-case

checks: $(CHECKS)
checks-bad: $(CHECKS_BAD)
