# ============================================================================
# handoff.mk : hand-off views of both levels and both revisions
# ============================================================================

HANDOFF_ROOT      ?= build/handoff_rev/views
HANDOFF_THREADS   ?= 4
HANDOFF_REVISIONS ?= base eco
HANDOFF_MODES     := func shift
HANDOFF_NAMES     := slow typ fast

# With HANDOFF_REBUILD=0 the hand-off takes the layouts and views as they
# lie and builds only what is missing from them, which leaves a frozen
# layout alone while the stages' inputs move on.
HANDOFF_REBUILD ?= 1

handoff_corner = $(if $(filter slow,$(1)),SS,$(if $(filter typ,$(1)),TT,FF))

# A layout file that a view reads. With the rebuild it is the layout's own
# target, so that the view waits for its stage under any number of jobs.
# Without it the file is named by its full path, which no stage rule
# matches, so that no view reruns the layout.
handoff_layout = $(if $(filter 1,$(HANDOFF_REBUILD)),$(1),$(abspath $(1)))

# ============================================================================
# Layouts of each revision
# ============================================================================
# Each revision names its two layout folders, the routed database in each
# and the slice's parasitics, where % stands for the corner. Each slice
# folder also holds the LEF and the func Liberty views (iotlb_slice_slow.lib,
# typ, fast) that its top was built with.
HANDOFF_SLICE_DIR_base  := $(SLICE_BUILD)
HANDOFF_SLICE_DB_base   := 7_route.odb
HANDOFF_SLICE_SPEF_base := 7_route_%.spef
HANDOFF_TOP_DIR_base    := $(TOP_BUILD)
HANDOFF_TOP_DB_base     := 6_route.odb
HANDOFF_LAYOUTS_base    := slice-gds slice-lef slice-views synth-top .WAIT top-gds .WAIT

# The ECO layouts come from their own stages on the routed base databases.
HANDOFF_SLICE_DIR_eco   ?= $(FLOW_ROOT)/iotlb_slice_eco
HANDOFF_SLICE_DB_eco    ?= 7_route.odb
HANDOFF_SLICE_SPEF_eco  ?= 7_route_%.spef
HANDOFF_TOP_DIR_eco     ?= $(FLOW_ROOT)/iotlb_top_eco
HANDOFF_TOP_DB_eco      ?= 6_route.odb
HANDOFF_LAYOUTS_eco     := slice-eco .WAIT top-eco .WAIT

# ============================================================================
# Slice views of one revision
# ============================================================================
# The slice's own Liberty views of the func mode, its LEF and its SPEF come
# with the layout. The hand-off adds the netlist, both modes' constraints
# and the shift mode's Liberty views, made in handoff/ beside the layout,
# where the routed database is linked under the slice flow's stage name so
# that the flow's own view script reads it.
#   $(1) revision
define handoff_slice
HANDOFF_SLICE_WORK_$(1) := $$(HANDOFF_SLICE_DIR_$(1))/handoff
HANDOFF_SLICE_ENV_$(1) = FLOW_BLOCK=$$(SLICE) FLOW_BUILD=$$(HANDOFF_SLICE_WORK_$(1)) FLOW_DIR=flow \
  PLATFORM_DIR=$$(PLATFORM_DIR) FLOW_THREADS=$$(HANDOFF_THREADS) FLOW_VTS="$$(FLOW_VTS)" \
  FLOW_MACROS="$$(FLOW_MACROS_iotlb_slice)" FLOW_SDC="$$(FLOW_SDC_iotlb_slice)"

$$(HANDOFF_SLICE_WORK_$(1))/7_route.odb: $$(call handoff_layout,$$(HANDOFF_SLICE_DIR_$(1))/$$(HANDOFF_SLICE_DB_$(1)))
	@mkdir -p $$(@D)/logs
	ln -sfn ../$$(HANDOFF_SLICE_DB_$(1)) $$@

# The DEF is written with the routed database, which orders the two.
$$(HANDOFF_SLICE_WORK_$(1))/iotlb_slice.v: $$(abspath $$(HANDOFF_SLICE_DIR_$(1))/final.def) flow/common/netlist.tcl \
  $$(HANDOFF_SLICE_WORK_$(1))/7_route.odb
	@mkdir -p $$(@D)/logs
	@echo "handoff: $(1) slice netlist"
	@NETLIST_DEF=$$< NETLIST_OUT=$$@ PLATFORM_DIR=$$(PLATFORM_DIR) FLOW_VTS="$$(FLOW_VTS)" \
	  FLOW_MACROS="$$(FLOW_MACROS_iotlb_slice)" $$(OPENROAD) -no_init -threads $$(HANDOFF_THREADS) -exit \
	  flow/common/netlist.tcl > $$(@D)/logs/netlist.log 2>&1 || { rm -f $$@; tail -20 $$(@D)/logs/netlist.log; exit 1; }
	@test -s $$@ || { rm -f $$@; exit 1; }
endef

# Constraints of one mode, as the timer holds them on the routed slice
#   $(1) revision  $(2) mode
define handoff_slice_sdc
$$(HANDOFF_SLICE_WORK_$(1))/sdc_$(2).sha: $$(HANDOFF_SLICE_WORK_$(1))/7_route.odb FORCE
	$$(call content_stamp,$$< $$(FLOW_SDC_iotlb_slice) $$(TOP_FLOW)/slice_sdc.tcl flow/iotlb_slice/settings.tcl \
	  $$(FLOW_COMMON),$$(PNR) $$(FLOW_VTS) $(2))

$$(HANDOFF_SLICE_WORK_$(1))/iotlb_slice_$(2).sdc: $$(HANDOFF_SLICE_WORK_$(1))/sdc_$(2).sha
	@test -n "$$(PNR)" || { echo "handoff: PNR (the router's command) is not set by tools/tools.mk"; exit 1; }
	@echo "handoff: $(1) slice constraints, $(2)"
	@rm -f $$@
	@$$(HANDOFF_SLICE_ENV_$(1)) MODE=$(2) SDC_OUT=$$@ $$(PNR) -exit $$(TOP_FLOW)/slice_sdc.tcl \
	  > $$(@D)/logs/sdc_$(2).log 2>&1 || { rm -f $$@; tail -20 $$(@D)/logs/sdc_$(2).log; exit 1; }
	@test -s $$@ || { rm -f $$@; exit 1; }
endef

# Shift-mode Liberty view of one corner, by the slice flow's view script. It
# extracts its own copy of the parasitics, which is dropped once the view is
# written, since the layout's SPEF is the one handed off.
#   $(1) revision  $(2) slow, typ or fast
define handoff_slice_shift
$$(HANDOFF_SLICE_WORK_$(1))/shift_$(2).sha: $$(HANDOFF_SLICE_WORK_$(1))/7_route.odb FORCE
	$$(call content_stamp,$$< $$(FLOW_VIEWS_SDC_iotlb_slice) $$(FLOW_SDC_iotlb_slice) flow/iotlb_slice/views.tcl \
	  flow/iotlb_slice/settings.tcl $$(FLOW_COMMON),$$(PNR) $$(FLOW_VTS) shift)

$$(HANDOFF_SLICE_WORK_$(1))/iotlb_slice_$(2).lib: $$(HANDOFF_SLICE_WORK_$(1))/shift_$(2).sha
	@test -n "$$(PNR)" || { echo "handoff: PNR (the router's command) is not set by tools/tools.mk"; exit 1; }
	@echo "handoff: $(1) slice shift view, $(2)"
	@rm -f $$@
	@$$(HANDOFF_SLICE_ENV_$(1)) MODE=shift FLOW_STAGE=views_$(2) FLOW_VIEWS_SDC=$$(FLOW_VIEWS_SDC_iotlb_slice) \
	  FLOW_VIEWS_FROM=7_route $$(PNR) -exit flow/iotlb_slice/views.tcl > $$(@D)/logs/shift_$(2).log 2>&1 \
	  || { rm -f $$@; tail -20 $$(@D)/logs/shift_$(2).log; exit 1; }
	@rm -f $$(@D)/7_route_$(call handoff_corner,$(2)).spef
	@test -s $$@ || { rm -f $$@; exit 1; }
endef

# ============================================================================
# Top views of one revision
# ============================================================================
# The views read the routed database, which the stamps hash. Every view
# lies beside the layout. The top's Liberty views of each mode are timed with
# the slice's views of the same revision, mode and corner.
#   $(1) revision
define handoff_top
HANDOFF_TOP_VIEW_DB_$(1) := $$(abspath $$(HANDOFF_TOP_DIR_$(1))/$$(HANDOFF_TOP_DB_$(1)))
HANDOFF_TOP_ENV_$(1) = $$(TOP_ENV) NUM_CORES=$$(HANDOFF_THREADS) FLOW_SCRIPTS=$$(TOP_FLOW) \
  RESULTS_DIR=$$(HANDOFF_TOP_DIR_$(1)) REPORTS_DIR=$$(HANDOFF_TOP_DIR_$(1))/reports VIEW_DB=$$(HANDOFF_TOP_VIEW_DB_$(1))

# Abstract, netlist and func constraints from one session at the slow corner,
# and the shift constraints from a second
$$(HANDOFF_TOP_DIR_$(1))/abstract_%.sha: $$(call handoff_layout,$$(HANDOFF_TOP_DIR_$(1))/$$(HANDOFF_TOP_DB_$(1))) \
  $$(call handoff_layout,$$(HANDOFF_SLICE_DIR_$(1))/iotlb_slice_slow.lib) FORCE
	$$(call content_stamp,$$(HANDOFF_TOP_VIEW_DB_$(1)) $$(TOP_FLOW)/abstract.tcl $$(TOP_FLOW)/load.tcl \
	  flow/common/abstract.tcl constraints/iotlb_top.sdc $$(TOP_LIBS) $$(TOP_MACRO_LIBS) \
	  $$(HANDOFF_SLICE_DIR_$(1))/iotlb_slice_slow.lib,$$(PNR) $$*)

$$(HANDOFF_TOP_DIR_$(1))/iotlb_top.lef: $$(HANDOFF_TOP_DIR_$(1))/abstract_func.sha
	@test -n "$$(PNR)" || { echo "handoff: PNR (the router's command) is not set by tools/tools.mk"; exit 1; }
	@echo "handoff: $(1) top abstract, netlist and func constraints"
	@mkdir -p $$(@D)/reports
	@rm -f $$@ $$(@D)/iotlb_top.v $$(@D)/iotlb_top_func.sdc
	@$$(HANDOFF_TOP_ENV_$(1)) MODE=func SLICE_LIB=$$(HANDOFF_SLICE_DIR_$(1))/iotlb_slice_slow.lib \
	  $$(PNR) -exit $$(TOP_FLOW)/abstract.tcl > $$(@D)/abstract.log 2>&1 \
	  || { rm -f $$@; tail -20 $$(@D)/abstract.log; exit 1; }
	@test -s $$@ && test -s $$(@D)/iotlb_top.v && test -s $$(@D)/iotlb_top_func.sdc || { rm -f $$@; exit 1; }

$$(HANDOFF_TOP_DIR_$(1))/iotlb_top.v $$(HANDOFF_TOP_DIR_$(1))/iotlb_top_func.sdc: $$(HANDOFF_TOP_DIR_$(1))/iotlb_top.lef

$$(HANDOFF_TOP_DIR_$(1))/iotlb_top_shift.sdc: $$(HANDOFF_TOP_DIR_$(1))/abstract_shift.sha
	@test -n "$$(PNR)" || { echo "handoff: PNR (the router's command) is not set by tools/tools.mk"; exit 1; }
	@echo "handoff: $(1) top shift constraints"
	@mkdir -p $$(@D)/reports
	@rm -f $$@
	@$$(HANDOFF_TOP_ENV_$(1)) MODE=shift SDC_ONLY=1 SLICE_LIB=$$(HANDOFF_SLICE_DIR_$(1))/iotlb_slice_slow.lib \
	  $$(PNR) -exit $$(TOP_FLOW)/abstract.tcl > $$(@D)/abstract_shift.log 2>&1 \
	  || { rm -f $$@; tail -20 $$(@D)/abstract_shift.log; exit 1; }
	@test -s $$@ || { rm -f $$@; exit 1; }
endef

# Liberty view of one mode and corner. The func session extracts the SPEF of
# its corner (BLOCK.CORNER.spef, apart from the route stage's own files that
# the flat timing check reads), and the shift session reads it.
#   $(1) revision  $(2) mode  $(3) slow, typ or fast
handoff_top_lib   = $(HANDOFF_TOP_DIR_$(1))/iotlb_top$(if $(filter shift,$(2)),_shift)_$(3).lib
handoff_top_spef  = $(HANDOFF_TOP_DIR_$(1))/iotlb_top.$(call handoff_corner,$(2)).spef
handoff_slice_lib = $(if $(filter shift,$(2)),$(HANDOFF_SLICE_WORK_$(1))/iotlb_slice_$(3).lib,$(HANDOFF_SLICE_DIR_$(1))/iotlb_slice_$(3).lib)
handoff_cell_libs = $(if $(filter slow,$(1)),$(TOP_LIBS),$(if $(filter typ,$(1)),$(subst _SS_,_TT_,$(TOP_LIBS)),$(TOP_FAST_LIBS)))

define handoff_top_view
$$(HANDOFF_TOP_DIR_$(1))/views_$(2)_$(3).sha: $$(call handoff_layout,$$(HANDOFF_TOP_DIR_$(1))/$$(HANDOFF_TOP_DB_$(1))) \
  $(if $(filter shift,$(2)),$(call handoff_slice_lib,$(1),$(2),$(3)),$(call handoff_layout,$(call handoff_slice_lib,$(1),$(2),$(3)))) FORCE
	$$(call content_stamp,$$(HANDOFF_TOP_VIEW_DB_$(1)) $$(TOP_FLOW)/views.tcl $$(TOP_FLOW)/load.tcl \
	  constraints/iotlb_top_views.sdc constraints/iotlb_top.sdc $(call handoff_cell_libs,$(3)) $$(TOP_MACRO_LIBS) \
	  $(call handoff_slice_lib,$(1),$(2),$(3)),$$(PNR) $(2))

$(call handoff_top_lib,$(1),$(2),$(3)): $$(HANDOFF_TOP_DIR_$(1))/views_$(2)_$(3).sha \
  $(if $(filter shift,$(2)),$(call handoff_top_lib,$(1),func,$(3)))
	@test -n "$$(PNR)" || { echo "handoff: PNR (the router's command) is not set by tools/tools.mk"; exit 1; }
	@echo "handoff: $(1) top $(2) view, $(3)"
	@mkdir -p $$(@D)/reports
	@rm -f $$@ $(if $(filter func,$(2)),$(call handoff_top_spef,$(1),$(3)))
	@$$(HANDOFF_TOP_ENV_$(1)) MODE=$(2) VIEW_CORNER=$(call handoff_corner,$(3)) \
	  LIB_FILES="$(call handoff_cell_libs,$(3))" SLICE_LIB=$(call handoff_slice_lib,$(1),$(2),$(3)) \
	  SDC_FILE=constraints/iotlb_top_views.sdc $$(PNR) -exit $$(TOP_FLOW)/views.tcl \
	  > $$(@D)/views_$(2)_$(3).log 2>&1 || { rm -f $$@; tail -20 $$(@D)/views_$(2)_$(3).log; exit 1; }
	@test -s $$@ && test -s $(call handoff_top_spef,$(1),$(3)) || { rm -f $$@; exit 1; }
endef

# ============================================================================
# Files of each revision
# ============================================================================
# Each entry is source:name:view:mode:corner, the name being the file's name
# in the hand-off and - standing for no mode or corner.
#   $(1) revision
handoff_files_iotlb_slice = \
  $(HANDOFF_SLICE_DIR_$(1))/final.gds:iotlb_slice.gds:gds:-:- \
  $(HANDOFF_SLICE_DIR_$(1))/iotlb_slice.lef:iotlb_slice.lef:lef:-:- \
  $(foreach name,$(HANDOFF_NAMES),$(HANDOFF_SLICE_DIR_$(1))/iotlb_slice_$(name).lib:iotlb_slice_func_$(name).lib:liberty:func:$(call handoff_corner,$(name))) \
  $(foreach name,$(HANDOFF_NAMES),$(HANDOFF_SLICE_WORK_$(1))/iotlb_slice_$(name).lib:iotlb_slice_shift_$(name).lib:liberty:shift:$(call handoff_corner,$(name))) \
  $(HANDOFF_SLICE_WORK_$(1))/iotlb_slice.v:iotlb_slice.v:netlist:-:- \
  $(foreach corner,SS TT FF,$(HANDOFF_SLICE_DIR_$(1))/$(subst %,$(corner),$(HANDOFF_SLICE_SPEF_$(1))):iotlb_slice_$(corner).spef:spef:-:$(corner)) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SLICE_WORK_$(1))/iotlb_slice_$(mode).sdc:iotlb_slice_$(mode).sdc:sdc:$(mode):-)

handoff_files_iotlb_top = \
  $(HANDOFF_TOP_DIR_$(1))/final.gds:iotlb_top.gds:gds:-:- \
  $(HANDOFF_TOP_DIR_$(1))/iotlb_top.lef:iotlb_top.lef:lef:-:- \
  $(foreach mode,$(HANDOFF_MODES),$(foreach name,$(HANDOFF_NAMES),$(call handoff_top_lib,$(1),$(mode),$(name)):iotlb_top_$(mode)_$(name).lib:liberty:$(mode):$(call handoff_corner,$(name)))) \
  $(HANDOFF_TOP_DIR_$(1))/iotlb_top.v:iotlb_top.v:netlist:-:- \
  $(foreach corner,SS TT FF,$(HANDOFF_TOP_DIR_$(1))/iotlb_top.$(corner).spef:iotlb_top_$(corner).spef:spef:-:$(corner)) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP_DIR_$(1))/iotlb_top_$(mode).sdc:iotlb_top_$(mode).sdc:sdc:$(mode):-)

# Files that the hand-off's own rules make, as against those of the layouts
handoff_made = $(HANDOFF_SLICE_WORK_$(1))/iotlb_slice.v \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SLICE_WORK_$(1))/iotlb_slice_$(mode).sdc) \
  $(foreach name,$(HANDOFF_NAMES),$(HANDOFF_SLICE_WORK_$(1))/iotlb_slice_$(name).lib) \
  $(addprefix $(HANDOFF_TOP_DIR_$(1))/,iotlb_top.lef iotlb_top.v iotlb_top_func.sdc iotlb_top_shift.sdc) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach name,$(HANDOFF_NAMES),$(call handoff_top_lib,$(1),$(mode),$(name))))

# Database of each level, which the manifest names as the run of its views
handoff_database = $(HANDOFF_$(if $(filter iotlb_slice,$(2)),SLICE,TOP)_DIR_$(1))/$(HANDOFF_$(if $(filter iotlb_slice,$(2)),SLICE,TOP)_DB_$(1))

$(foreach revision,base eco,\
  $(eval $(call handoff_slice,$(revision)))\
  $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_slice_sdc,$(revision),$(mode))))\
  $(foreach name,$(HANDOFF_NAMES),$(eval $(call handoff_slice_shift,$(revision),$(name))))\
  $(eval $(call handoff_top,$(revision)))\
  $(foreach mode,$(HANDOFF_MODES),$(foreach name,$(HANDOFF_NAMES),$(eval $(call handoff_top_view,$(revision),$(mode),$(name))))))

.PRECIOUS: $(foreach revision,base eco,$(HANDOFF_TOP_DIR_$(revision))/%.sha $(HANDOFF_SLICE_WORK_$(revision))/%.sha)

# ============================================================================
# Hand-off
# ============================================================================
.PHONY: handoff top-views $(foreach revision,base eco,handoff-views-$(revision))
$(foreach revision,base eco,$(eval handoff-views-$(revision): \
  $(if $(filter 1,$(HANDOFF_REBUILD)),$(HANDOFF_LAYOUTS_$(revision))) $(call handoff_made,$(revision))))

top-views: $(call handoff_made,base)

# The manifest gives each file's checksum, revision, level, view, mode,
# corner, its source and the routed database that it came from, by its
# SHA-1, with the commit of the checkout. A view older than its database,
# or a top view older than its revision's slice database, stops the
# hand-off, since it was made from an earlier layout: the top's GDS holds the
# slice's layout, and its timing views the slice's. The LEF is exempt,
# because the slice's abstract comes from its grid stage and the pins are
# frozen.
HANDOFF_ENTRIES = $(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,iotlb_slice iotlb_top,\
  $(foreach entry,$(call handoff_files_$(level),$(revision)),$(revision):$(level):$(entry))))
HANDOFF_DATABASES = $(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,iotlb_slice iotlb_top,\
  $(revision):$(level):$(call handoff_database,$(revision),$(level))))

handoff: $(foreach revision,$(HANDOFF_REVISIONS),handoff-views-$(revision))
	@rm -rf $(HANDOFF_ROOT).new
	@commit=$$(git rev-parse --short HEAD) || exit 1; \
	  git diff --quiet HEAD || commit="$$commit, with uncommitted changes in the checkout"; \
	  mkdir -p $(HANDOFF_ROOT).new; \
	  { echo "# hand-off of the bridge from commit $$commit"; \
	    echo "# database: revision level path sha1 date"; } > $(HANDOFF_ROOT).new/MANIFEST.txt
	@set -e; for entry in $(HANDOFF_DATABASES); do \
	  revision=$${entry%%:*}; entry=$${entry#*:}; level=$${entry%%:*}; path=$${entry#*:}; \
	  test -s "$$path" || { echo "handoff: $$path is missing or empty, no hand-off written"; rm -rf $(HANDOFF_ROOT).new; exit 1; }; \
	  echo "# database $$revision $$level $$path $$(sha1sum < $$path | cut -c1-8) $$(date -u -r $$path '+%Y-%m-%dT%H:%MZ')"; \
	done >> $(HANDOFF_ROOT).new/MANIFEST.txt
	@echo "# sha256 revision level view mode corner file source database" >> $(HANDOFF_ROOT).new/MANIFEST.txt
	@set -e; for entry in $(HANDOFF_ENTRIES); do \
	  IFS=: read -r revision level source name view mode corner <<< "$$entry"; \
	  if [ ! -s "$$source" ]; then \
	    echo "handoff: $$source is missing or empty, no hand-off written"; rm -rf $(HANDOFF_ROOT).new; exit 1; \
	  fi; \
	  for path in $$(grep "^# database $$revision \($$level\|iotlb_slice\) " $(HANDOFF_ROOT).new/MANIFEST.txt | cut -d' ' -f5); do \
	    if [ "$$view" != lef ] && [ "$$source" -ot "$$path" ]; then \
	      echo "handoff: $$source is older than the database $$path, no hand-off written"; \
	      rm -rf $(HANDOFF_ROOT).new; exit 1; \
	    fi; \
	  done; \
	  mkdir -p $(HANDOFF_ROOT).new/$$revision/$$level; \
	  cp "$$source" $(HANDOFF_ROOT).new/$$revision/$$level/$$name; \
	  database=$$(grep "^# database $$revision $$level " $(HANDOFF_ROOT).new/MANIFEST.txt | cut -d' ' -f6); \
	  sum=$$(sha256sum < $(HANDOFF_ROOT).new/$$revision/$$level/$$name | cut -c1-64); \
	  echo "$$sum $$revision $$level $$view $$mode $$corner $$revision/$$level/$$name $$source $$database" \
	    >> $(HANDOFF_ROOT).new/MANIFEST.txt; \
	done
	@count=$$(grep -c '^[0-9a-f]\{64\} ' $(HANDOFF_ROOT).new/MANIFEST.txt); \
	  if [ $$count -ne $(words $(HANDOFF_ENTRIES)) ]; then \
	    echo "handoff: $$count files in the manifest"; rm -rf $(HANDOFF_ROOT).new; exit 1; fi
	@rm -rf $(HANDOFF_ROOT) && mv $(HANDOFF_ROOT).new $(HANDOFF_ROOT)
	@echo "handoff: $(HANDOFF_ROOT), $$(head -1 $(HANDOFF_ROOT)/MANIFEST.txt | cut -c3-)"
	@grep '^# database' $(HANDOFF_ROOT)/MANIFEST.txt

# ============================================================================
# Hand-off check
# ============================================================================
# Each block's views against each other, against its routed die and, in the
# ECO revision, its pins against the base's. Every file against the
# manifest, and the manifest against the list of views.
#   $(1) root  $(2) revision  $(3) level  $(4) DEF  $(5) netlist (default: the hand-off's)
HANDOFF_CHECK = tclsh $(TOP_FLOW)/check_views.tcl block=$(3) lef=$(1)/$(2)/$(3)/$(3).lef \
  netlist=$(if $(5),$(5),$(1)/$(2)/$(3)/$(3).v) \
  "libs=$(foreach mode,$(HANDOFF_MODES),$(foreach name,$(HANDOFF_NAMES),$(mode):$(name):$(1)/$(2)/$(3)/$(3)_$(mode)_$(name).lib))" \
  "spefs=$(foreach corner,SS TT FF,$(1)/$(2)/$(3)/$(3)_$(corner).spef)" \
  "sdcs=$(foreach mode,$(HANDOFF_MODES),$(mode):$(1)/$(2)/$(3)/$(3)_$(mode).sdc)" def=$(4) \
  $(if $(filter-out base,$(2)),base_lef=$(1)/base/$(3)/$(3).lef)
HANDOFF_GDS_CHECK = $(PYTHON_EXE) $(TOP_FLOW)/check_gds.py $(1) $(2) $(3)

# Rows expected in the manifest: revision level view mode corner file
handoff_field    = $(word $(2),$(subst :, ,$(1)))
HANDOFF_EXPECTED = $(foreach entry,$(HANDOFF_ENTRIES),$(subst $(space),$(comma),$(strip $(foreach field,1 2 5 6 7,\
  $(call handoff_field,$(entry),$(field))) $(call handoff_field,$(entry),1)/$(call handoff_field,$(entry),2)/$(call handoff_field,$(entry),4))))
empty :=
space := $(empty) $(empty)

# $(1) root
define handoff_check_manifest
	@test -s $(1)/MANIFEST.txt || { echo "FAIL manifest: no $(1)/MANIFEST.txt"; exit 1; }
	@grep -q '^# hand-off of the bridge from commit [0-9a-f]' $(1)/MANIFEST.txt \
	  || { echo "FAIL manifest: no commit line"; exit 1; }
	@for revision in $(HANDOFF_REVISIONS); do for level in iotlb_slice iotlb_top; do \
	  grep -q "^# database $$revision $$level \S* [0-9a-f]\{8\} " $(1)/MANIFEST.txt \
	    || { echo "FAIL manifest: no database of $$revision $$level"; exit 1; }; done; done
	@printf '%s\n' $(HANDOFF_EXPECTED) | sort > $(1)/expected.txt.tmp
	@grep '^[0-9a-f]\{64\} ' $(1)/MANIFEST.txt | awk '{ print $$2 "," $$3 "," $$4 "," $$5 "," $$6 "," $$7 }' \
	  | sort > $(1)/listed.txt.tmp
	@if ! diff $(1)/expected.txt.tmp $(1)/listed.txt.tmp > $(1)/manifest_diff.txt.tmp; then \
	  echo "FAIL manifest: rows differ from the views expected (< expected, > listed)"; \
	  head -20 $(1)/manifest_diff.txt.tmp; rm -f $(1)/*.txt.tmp; exit 1; fi
	@rm -f $(1)/*.txt.tmp
	@cd $(1) && grep '^[0-9a-f]\{64\} ' MANIFEST.txt | awk '{ print $$1 "  " $$7 }' | sha256sum --check --strict --quiet \
	  || { echo "FAIL manifest: checksums"; exit 1; }
	@echo "PASS manifest: $$(grep -c '^[0-9a-f]\{64\} ' $(1)/MANIFEST.txt) files of $(HANDOFF_REVISIONS), \
	  each with revision, level, view, mode and corner"
endef

.PHONY: handoff-check handoff-check-bad
handoff-check:
	$(call handoff_check_manifest,$(HANDOFF_ROOT))
	@set -e; $(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,iotlb_slice iotlb_top,\
	  echo "== $(revision) $(level)"; \
	  $(call HANDOFF_CHECK,$(HANDOFF_ROOT),$(revision),$(level),$(call handoff_level_dir,$(revision),$(level))/final.def); \
	  $(call HANDOFF_GDS_CHECK,$(level),$(HANDOFF_ROOT)/$(revision)/$(level)/$(level).gds,$(HANDOFF_ROOT)/$(revision)/$(level)/$(level).lef);))
	@echo "handoff-check: every view of $(HANDOFF_REVISIONS), both levels, modes $(HANDOFF_MODES), passes"

handoff_level_dir = $(HANDOFF_$(if $(filter iotlb_slice,$(2)),SLICE,TOP)_DIR_$(1))

# Bad hand-offs, each made from the good one in build/handoff_check: the
# slice's GDS offered as the top's, a top netlist with one port renamed and
# one turned, the func constraints offered as the shift ones, a func view
# offered as the shift view of its corner, the slow view offered as the fast
# one, an ECO slice LEF with one pin moved, and a manifest with one row
# removed. Each must fail for its own reason.
HANDOFF_BAD     := tests/cases/handoff_bad
HANDOFF_BAD_DIR := build/handoff_check

# $(1) log  $(2) message that the failure must hold
handoff_bad_expect = grep -q -- "$(2)" $(1) || { cat $(1); echo "handoff-check-bad: the check did not say '$(2)'"; exit 1; }

handoff-check-bad:
	@test -s $(HANDOFF_ROOT)/MANIFEST.txt || { echo "handoff-check-bad: no hand-off in $(HANDOFF_ROOT)"; exit 1; }
	@rm -rf $(HANDOFF_BAD_DIR) && mkdir -p $(HANDOFF_BAD_DIR) && cp -rs $(abspath $(HANDOFF_ROOT)) $(HANDOFF_BAD_DIR)/views
	@if $(call HANDOFF_GDS_CHECK,iotlb_top,$(HANDOFF_ROOT)/base/iotlb_slice/iotlb_slice.gds,$(HANDOFF_ROOT)/base/iotlb_top/iotlb_top.lef) \
	  > $(HANDOFF_BAD_DIR)/bad_gds.log 2>&1; then echo "handoff-check-bad: the check passed the slice's GDS as the top's"; exit 1; fi
	@$(call handoff_bad_expect,$(HANDOFF_BAD_DIR)/bad_gds.log,top cells \['iotlb_slice'\]$(comma) not iotlb_top alone)
	@if $(call HANDOFF_CHECK,$(HANDOFF_ROOT),base,iotlb_top,$(TOP_BUILD)/final.def,$(HANDOFF_BAD)/iotlb_top.v) \
	  > $(HANDOFF_BAD_DIR)/bad_netlist.log 2>&1; then \
	  echo "handoff-check-bad: the check passed a netlist with a renamed and a turned port"; exit 1; fi
	@$(call handoff_bad_expect,$(HANDOFF_BAD_DIR)/bad_netlist.log,LEF pin csr_irq is missing from the netlist)
	@$(call handoff_bad_expect,$(HANDOFF_BAD_DIR)/bad_netlist.log,netlist pin csr_irq_n is not in the LEF)
	@$(call handoff_bad_expect,$(HANDOFF_BAD_DIR)/bad_netlist.log,scan_en is input in the LEF and output in the netlist)
	@cd $(HANDOFF_BAD_DIR)/views/eco/iotlb_top && rm -f iotlb_top_shift.sdc iotlb_top_shift_typ.lib iotlb_top_func_fast.lib \
	  && cp iotlb_top_func.sdc iotlb_top_shift.sdc && cp iotlb_top_func_typ.lib iotlb_top_shift_typ.lib \
	  && cp iotlb_top_func_slow.lib iotlb_top_func_fast.lib
	@if $(call HANDOFF_CHECK,$(HANDOFF_BAD_DIR)/views,eco,iotlb_top,$(call handoff_level_dir,eco,iotlb_top)/final.def) \
	  > $(HANDOFF_BAD_DIR)/bad_modes.log 2>&1; then \
	  echo "handoff-check-bad: the check passed func views offered as shift ones and a slow view as the fast one"; exit 1; fi
	@$(call handoff_bad_expect,$(HANDOFF_BAD_DIR)/bad_modes.log,clk period 888 in mode shift)
	@$(call handoff_bad_expect,$(HANDOFF_BAD_DIR)/bad_modes.log,scan_en held at 0 in mode shift)
	@$(call handoff_bad_expect,$(HANDOFF_BAD_DIR)/bad_modes.log,func and shift views of typ are the same)
	@$(call handoff_bad_expect,$(HANDOFF_BAD_DIR)/bad_modes.log,nom_voltage 0.63 in a fast view)
	@for name in iotlb_top_shift.sdc iotlb_top_shift_typ.lib iotlb_top_func_fast.lib iotlb_top.lef; do \
	  ln -sfn $(abspath $(HANDOFF_ROOT))/eco/iotlb_top/$$name $(HANDOFF_BAD_DIR)/views/eco/iotlb_top/$$name; done
	@rm -f $(HANDOFF_BAD_DIR)/views/eco/iotlb_top/iotlb_top.lef
	@awk '/^  PIN csr_irq$$/ { pin = 1 } pin && /^ *RECT / { sub(/RECT +[0-9.]+/, "RECT  230.48"); pin = 0 } { print }' \
	  $(HANDOFF_ROOT)/eco/iotlb_top/iotlb_top.lef > $(HANDOFF_BAD_DIR)/views/eco/iotlb_top/iotlb_top.lef
	@if $(call HANDOFF_CHECK,$(HANDOFF_BAD_DIR)/views,eco,iotlb_top,$(call handoff_level_dir,eco,iotlb_top)/final.def) \
	  > $(HANDOFF_BAD_DIR)/bad_pins.log 2>&1; then echo "handoff-check-bad: the check passed an ECO pin that moved"; exit 1; fi
	@$(call handoff_bad_expect,$(HANDOFF_BAD_DIR)/bad_pins.log,pin csr_irq differs from the base)
	@rm -f $(HANDOFF_BAD_DIR)/views/MANIFEST.txt
	@sed '/ base iotlb_top sdc shift /d' $(HANDOFF_ROOT)/MANIFEST.txt > $(HANDOFF_BAD_DIR)/views/MANIFEST.txt
	@if $(MAKE) --no-print-directory handoff-check-manifest HANDOFF_CHECK_ROOT=$(HANDOFF_BAD_DIR)/views \
	  > $(HANDOFF_BAD_DIR)/bad_manifest.log 2>&1; then echo "handoff-check-bad: the check passed a manifest with a row missing"; exit 1; fi
	@$(call handoff_bad_expect,$(HANDOFF_BAD_DIR)/bad_manifest.log,< base$(comma)iotlb_top$(comma)sdc$(comma)shift)
	@grep -h "^FAIL\|^  \|^< " $(HANDOFF_BAD_DIR)/bad_*.log
	@echo "handoff-check-bad: the check failed each planted fault, as it must"

.PHONY: handoff-check-manifest
HANDOFF_CHECK_ROOT ?= $(HANDOFF_ROOT)
handoff-check-manifest:
	$(call handoff_check_manifest,$(HANDOFF_CHECK_ROOT))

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

# ============================================================================
# Clock insertion delay
# ============================================================================
# Both levels of one revision's hand-off timed flat in the func mode at the
# slow and fast corners, with each boundary net read whole: the clock's
# insertion delay from the clk port to the registers of the top and of each
# slice copy, and the control clock's phase. The figures name the hand-off's
# commit and databases.
CLOCK_ROOT     ?= build/handoff_rev/clock
CLOCK_REVISION ?= base
CLOCK_VIEWS     = $(HANDOFF_ROOT)/$(CLOCK_REVISION)

# $(1) slow or fast
clock_inputs = $(CLOCK_VIEWS)/iotlb_slice/iotlb_slice.v $(CLOCK_VIEWS)/iotlb_top/iotlb_top.v \
  $(CLOCK_VIEWS)/iotlb_slice/iotlb_slice_$(call handoff_corner,$(1)).spef \
  $(CLOCK_VIEWS)/iotlb_top/iotlb_top_$(call handoff_corner,$(1)).spef

.PHONY: clock-insertion clock-insertion-bad
clock-insertion: $(filter $(FLAT_ROOT)/%,$(FLAT_LIBS_SS) $(FLAT_LIBS_FF))
	@test -n "$(PNR)" || { echo "clock-insertion: PNR (the router's command) is not set by tools/tools.mk"; exit 1; }
	@mkdir -p $(CLOCK_ROOT)/$(CLOCK_REVISION)
	@rm -f $(CLOCK_ROOT)/$(CLOCK_REVISION)/clock_func_*.rpt
	@grep -q "^# hand-off of the bridge from commit" $(HANDOFF_ROOT)/MANIFEST.txt 2>/dev/null \
	  || { echo "clock-insertion: no hand-off manifest in $(HANDOFF_ROOT)"; exit 1; }
	@for file in $(call clock_inputs,slow) $(call clock_inputs,fast); do \
	  test -s $$file || { echo "clock-insertion: no $$file"; exit 1; }; done
	@set -e; for corner in slow fast; do \
	  case $$corner in slow) libs="$(FLAT_LIBS_SS)"; set -- $(call clock_inputs,slow);; \
	    *) libs="$(FLAT_LIBS_FF)"; set -- $(call clock_inputs,fast);; esac; \
	  python3 scripts/flat_spef.py $$3 $$4 $(CLOCK_ROOT)/$(CLOCK_REVISION)/flat_$$corner.spef; \
	  databases=$$(grep '^# database $(CLOCK_REVISION) ' $(HANDOFF_ROOT)/MANIFEST.txt | cut -d' ' -f4,6 | paste -sd' '); \
	  run="$(CLOCK_REVISION) $$(head -1 $(HANDOFF_ROOT)/MANIFEST.txt | cut -c3-), databases $$databases"; \
	  echo "clock-insertion: $(CLOCK_REVISION) $$corner"; \
	  MODE=func CHECK_CORNER=$$corner CHECK_OUT=$(CLOCK_ROOT)/$(CLOCK_REVISION) CHECK_PROPAGATED=1 \
	  CHECK_PARASITICS=extracted CHECK_LIBS="$$libs" CHECK_SLICE_NETLIST=$$1 CHECK_TOP_NETLIST=$$2 \
	  CHECK_SLICE_SPEF=$$3 CHECK_TOP_SPEF=$$4 CHECK_SDC=constraints/iotlb_top.sdc CHECK_RUN="$$run" \
	  CHECK_PARASITIC_STYLE=whole CHECK_FLAT_SPEF=$(CLOCK_ROOT)/$(CLOCK_REVISION)/flat_$$corner.spef \
	  $(PNR) -exit scripts/clock_insertion.tcl > $(CLOCK_ROOT)/$(CLOCK_REVISION)/clock_$$corner.log 2>&1 \
	    || { grep -E "^Error|rror:" $(CLOCK_ROOT)/$(CLOCK_REVISION)/clock_$$corner.log; exit 1; }; \
	done
	tclsh scripts/clock_insertion.tcl $(foreach corner,slow fast,$(CLOCK_ROOT)/$(CLOCK_REVISION)/clock_func_$(corner).rpt)

# Must fail: a report with slice 2's row missing and a line it cannot read,
# and a report that does not exist.
clock-insertion-bad:
	@mkdir -p $(CLOCK_ROOT)
	@if tclsh scripts/clock_insertion.tcl tests/cases/clock_insertion_bad.rpt $(CLOCK_ROOT)/missing.rpt \
	  > $(CLOCK_ROOT)/bad.log 2>&1; then \
	  cat $(CLOCK_ROOT)/bad.log; echo "clock-insertion-bad: the check passed a report with a row missing"; exit 1; fi
	@cat $(CLOCK_ROOT)/bad.log
	@grep -q "no row 'clk slice2'" $(CLOCK_ROOT)/bad.log && grep -q "unparsed line" $(CLOCK_ROOT)/bad.log \
	  && grep -q "missing.rpt: no report" $(CLOCK_ROOT)/bad.log \
	  || { echo "clock-insertion-bad: the check failed for another reason"; exit 1; }
	@echo "clock-insertion-bad: the check failed, as it must"
