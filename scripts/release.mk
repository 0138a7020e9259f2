# ============================================================================
# release.mk
# Base-layer compare of A0 and A1, and hand-off sets
# ============================================================================

A1_BUILD       ?= $(BUILD)/a1
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_CELL_GDS   := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds \
                  asap7sc7p5t_28_SL_220121a.gds)

.PHONY: base_layers-fhc_slice base_layers-fhc_top base_layers_case base_layers_same \
        handoff handoff-A0 handoff-A1

# ----------------------------------------------------------------------------
# Base layers of A1 against A0
# ----------------------------------------------------------------------------
BASE_LAYERS           := $(BUILD)/base_layers
BASE_LAYERS_REFERENCE ?= $(BUILD)
BASE_LAYERS_REVISED   ?= $(A1_BUILD)
BASE_LAYERS_STAGE     ?= 7_1_eco
BASE_LAYERS_REPORTS   ?= $(BASE_LAYERS)
BASE_LAYERS_NEEDS_fhc_slice ?= fhc_slice-a1
BASE_LAYERS_NEEDS_fhc_top   ?= fhc_top-a1
BASE_LAYERS_ARGS = --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(foreach gds,$(KIT_CELL_GDS),--cells $(gds)) \
                   --threads $(THREADS)

# $(call base_layers,LEVEL,REFERENCE GDS,REVISED GDS,REFERENCE DEF,REVISED DEF,REPORT)
base_layers = $(KLAYOUT_PYTHON) scripts/base_layers.py --level $(1) --reference $(2) --revised $(3) \
              --reference-def $(4) --revised-def $(5) $(BASE_LAYERS_ARGS) --report $(6)

# A0 is the taped-out reference and is only read here, never rebuilt. A
# rebuild of it that lands during the compare fails the compare.
define base_layers_level
base_layers-$(1): $$(BASE_LAYERS_NEEDS_$(1))
	@mkdir -p $$(BASE_LAYERS_REPORTS)
	$$(call base_layers,$(1),$$(BASE_LAYERS_REFERENCE)/$(1)/6_final.gds,$$(BASE_LAYERS_REVISED)/$(1)/$$(BASE_LAYERS_STAGE).gds,\
	    $$(BASE_LAYERS_REFERENCE)/$(1)/6_final.def,$$(BASE_LAYERS_REVISED)/$(1)/$$(BASE_LAYERS_STAGE).def,\
	    $$(BASE_LAYERS_REPORTS)/$(1).rpt) > /dev/null; \
	    status=$$$$?; tail -3 $$(BASE_LAYERS_REPORTS)/$(1).rpt; exit $$$$status
endef

$(eval $(call base_layers_level,fhc_slice))
$(eval $(call base_layers_level,fhc_top))

# A0 against a copy of itself, which must pass
base_layers_same:
	@mkdir -p $(BASE_LAYERS)/same/fhc_slice $(BASE_LAYERS)/same/fhc_top
	cp $(BASE_LAYERS_REFERENCE)/fhc_slice/6_final.gds $(BASE_LAYERS_REFERENCE)/fhc_slice/6_final.def $(BASE_LAYERS)/same/fhc_slice/
	cp $(BASE_LAYERS_REFERENCE)/fhc_top/6_final.gds $(BASE_LAYERS_REFERENCE)/fhc_top/6_final.def $(BASE_LAYERS)/same/fhc_top/
	$(MAKE) base_layers-fhc_slice base_layers-fhc_top BASE_LAYERS_REVISED=$(BASE_LAYERS)/same \
	    BASE_LAYERS_STAGE=6_final BASE_LAYERS_REPORTS=$(BASE_LAYERS)/same \
	    BASE_LAYERS_NEEDS_fhc_slice= BASE_LAYERS_NEEDS_fhc_top=

# Bad cases, on a copy of the slice's A0 files, which may be rewritten while
# the cases run. The main one moves spare_0_0 east by one site: the moved GDS
# is compared with unchanged DEFs, so that the XOR alone must catch it, and the
# moved DEF with unchanged GDS. A GDS without V0, a cut one and a missing one
# must fail too.
BASE_LAYERS_CASE      := $(BASE_LAYERS)/case
BASE_LAYERS_CASE_CELL := spare_0_0
case_compare = $(call base_layers,fhc_slice,$(BASE_LAYERS_CASE)/reference.gds,$(BASE_LAYERS_CASE)/$(1),\
               $(BASE_LAYERS_CASE)/reference.def,$(BASE_LAYERS_CASE)/$(2),$(BASE_LAYERS_CASE)/$(3).rpt) > /dev/null

base_layers_case:
	@rm -rf $(BASE_LAYERS_CASE) && mkdir -p $(BASE_LAYERS_CASE)
	cp $(BUILD)/fhc_slice/6_final.gds $(BASE_LAYERS_CASE)/reference.gds
	cp $(BUILD)/fhc_slice/6_final.def $(BASE_LAYERS_CASE)/reference.def
	$(KLAYOUT_PYTHON) tests/cases/base_layers_bad.py --move $(BASE_LAYERS_CASE_CELL) \
	    --gds $(BASE_LAYERS_CASE)/reference.gds $(BASE_LAYERS_CASE)/moved.gds \
	    --def $(BASE_LAYERS_CASE)/reference.def $(BASE_LAYERS_CASE)/moved.def
	$(KLAYOUT_PYTHON) tests/cases/base_layers_bad.py --drop 18/0 \
	    --gds $(BASE_LAYERS_CASE)/reference.gds $(BASE_LAYERS_CASE)/no_v0.gds
	head -c 1000000 $(BASE_LAYERS_CASE)/reference.gds > $(BASE_LAYERS_CASE)/cut.gds

	! $(call case_compare,moved.gds,reference.def,moved_gds)
	grep -E "FAIL|^placed|^layers|^BASE" $(BASE_LAYERS_CASE)/moved_gds.rpt
	grep -q "^Active drawing .* FAIL$$" $(BASE_LAYERS_CASE)/moved_gds.rpt
	grep -q "^placed instances .*: pass$$" $(BASE_LAYERS_CASE)/moved_gds.rpt

	! $(call case_compare,reference.gds,moved.def,moved_def)
	grep -E "FAIL|^placed|^  |^layers|^BASE" $(BASE_LAYERS_CASE)/moved_def.rpt
	grep -q "^  $(BASE_LAYERS_CASE_CELL) .* became " $(BASE_LAYERS_CASE)/moved_def.rpt
	grep -q "^layers below M1: .*, 0 failed$$" $(BASE_LAYERS_CASE)/moved_def.rpt

	! $(call case_compare,no_v0.gds,reference.def,no_v0)
	grep -q "^V0 drawing .* FAIL missing from the revised layout$$" $(BASE_LAYERS_CASE)/no_v0.rpt
	! $(call case_compare,cut.gds,reference.def,cut)
	grep -q "^error: unreadable GDS " $(BASE_LAYERS_CASE)/cut.rpt
	! $(call case_compare,absent.gds,reference.def,absent)
	grep -q "^error: missing file " $(BASE_LAYERS_CASE)/absent.rpt
	grep -h -E "^(V0 drawing|error|BASE)" $(BASE_LAYERS_CASE)/no_v0.rpt $(BASE_LAYERS_CASE)/cut.rpt \
	    $(BASE_LAYERS_CASE)/absent.rpt

# ----------------------------------------------------------------------------
# Hand-off sets
# ----------------------------------------------------------------------------
# Each revision's results are first copied into a work folder, and every copy
# is compared with its source afterwards, so that a rebuild that lands during
# the copy fails the hand-off instead of mixing two layouts. A GDS older than
# its DEF is stale and fails too.
HANDOFF           ?= $(BUILD)/handoff
HANDOFF_SOURCE_A0 ?= $(BUILD)
HANDOFF_SOURCE_A1 ?= $(A1_BUILD)
HANDOFF_NEEDS_A0  ?= fhc_slice-final fhc_top-final
HANDOFF_NEEDS_A1  ?= fhc_slice-a1 fhc_top-a1
HANDOFF_STAGE_A0  ?= 6_final
HANDOFF_STAGE_A1  ?= 7_1_eco

# Work copies take the stage's files under one name for both revisions.
FINAL_FILES          := odb def gds v spef
STAMP_FILES_fhc_slice :=
STAMP_FILES_fhc_top   := stamp
VIEW_FILES_fhc_slice := fhc_slice.lef fhc_slice_slow.lib fhc_slice_typical.lib fhc_slice_fast.lib fhc_slice_views.sdc
VIEW_FILES_fhc_top   :=

# $(1) revision, $(2) level
define handoff_snapshot
$(HANDOFF)/work/$(1)/$(2)/snapshot: FORCE $$(HANDOFF_NEEDS_$(1))
	@mkdir -p $(HANDOFF)/work/$(1)/$(2)/views_final
	@test ! $(HANDOFF_SOURCE_$(1))/$(2)/$$(HANDOFF_STAGE_$(1)).gds -ot $(HANDOFF_SOURCE_$(1))/$(2)/$$(HANDOFF_STAGE_$(1)).def || \
	    { echo "$(1) $(2): the GDS is older than the DEF that it is merged from"; exit 1; }
	@for pair in $$(foreach type,$(FINAL_FILES) $$(STAMP_FILES_$(2)),$$(HANDOFF_STAGE_$(1)).$$(type):final.$$(type)) \
	             $$(foreach file,$$(VIEW_FILES_$(2)),views_final/$$(file):views_final/$$(file)); do \
	    source=$(HANDOFF_SOURCE_$(1))/$(2)/$$$${pair%%:*}; copy=$(HANDOFF)/work/$(1)/$(2)/$$$${pair##*:}; \
	    test -f $$$$source || { echo "$(1) $(2): missing $$$$source"; exit 1; }; \
	    cmp -s $$$$source $$$$copy || cp $$$$source $$$$copy || exit 1; \
	done
	@for pair in $$(foreach type,$(FINAL_FILES) $$(STAMP_FILES_$(2)),$$(HANDOFF_STAGE_$(1)).$$(type):final.$$(type)) \
	             $$(foreach file,$$(VIEW_FILES_$(2)),views_final/$$(file):views_final/$$(file)); do \
	    cmp -s $(HANDOFF_SOURCE_$(1))/$(2)/$$$${pair%%:*} $(HANDOFF)/work/$(1)/$(2)/$$$${pair##*:} || \
	    { echo "$(1) $(2): $$$${pair%%:*} changed while it was copied"; exit 1; }; \
	done
	@$(content_stamp) $$@ $$(addprefix $(HANDOFF)/work/$(1)/$(2)/,$$(addprefix final.,$(FINAL_FILES) $$(STAMP_FILES_$(2))) \
	    $$(addprefix views_final/,$$(VIEW_FILES_$(2))))
endef

# The top must have been built on the slice views that go out with it. Its
# last stage's stamp holds the checksums of the slice views that it read.
# $(1) revision
define handoff_top_match
$(HANDOFF)/work/$(1)/fhc_top/matched: $(HANDOFF)/work/$(1)/fhc_top/snapshot $(HANDOFF)/work/$(1)/fhc_slice/snapshot
	@for file in fhc_slice.lef fhc_slice_slow.lib fhc_slice_fast.lib; do \
	    sum=$$$$(sha256sum < $(HANDOFF)/work/$(1)/fhc_slice/views_final/$$$$file | cut -d' ' -f1); \
	    grep -q "^$$$$sum .*views_final/$$$$file$$$$" $(HANDOFF)/work/$(1)/fhc_top/final.stamp || \
	    { echo "$(1) fhc_top: built on another $$$$file than the slice's hand-off holds"; exit 1; }; \
	done
	@touch $$@
endef

# The top's views are written by the slice's view script, one corner a
# session. The top's settings read the slice's Liberty under its slow name at
# every corner, so each session gets a folder of its own in which that name
# holds the slice's view of the session's corner.
# $(1) revision, $(2) corner, $(3) view name
define handoff_top_view
$(HANDOFF)/work/$(1)/$(3)/views/fhc_top_$(3).lib: $(HANDOFF)/work/$(1)/fhc_top/snapshot $(HANDOFF)/work/$(1)/fhc_slice/snapshot \
        flow/block_views.tcl $(FLOW_COMMON) flow/clocked.tcl flow/fhc_top.tcl $(SDC_fhc_top)
	@rm -rf $(HANDOFF)/work/$(1)/$(3)
	@mkdir -p $(HANDOFF)/work/$(1)/$(3)/fhc_top $(HANDOFF)/work/$(1)/$(3)/fhc_slice/views_final
	@ln -s $$(abspath $(HANDOFF)/work/$(1)/fhc_top/final.odb) $(HANDOFF)/work/$(1)/$(3)/fhc_top/final.odb
	@ln -s $$(abspath $(HANDOFF)/work/$(1)/fhc_slice/views_final/fhc_slice.lef) \
	    $(HANDOFF)/work/$(1)/$(3)/fhc_slice/views_final/fhc_slice.lef
	@ln -s $$(abspath $(HANDOFF)/work/$(1)/fhc_slice/views_final/fhc_slice_$(3).lib) \
	    $(HANDOFF)/work/$(1)/$(3)/fhc_slice/views_final/fhc_slice_slow.lib
	@echo "$(1) fhc_top: $(3) view"
	LEVEL=fhc_top RESULTS_DIR=$(HANDOFF)/work/$(1)/$(3)/fhc_top SDC_FILE=$(SDC_fhc_top) THREADS=$(THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) VIEW_STAGE=final VIEWS_DIR=$(HANDOFF)/work/$(1)/$(3)/views VIEW_CORNER=$(2) \
	VIEW_SPEF=$(HANDOFF)/work/$(1)/fhc_top/final.spef \
	$$(call run_pnr,flow/block_views.tcl,$(HANDOFF)/work/$(1)/$(3)/views.log) || \
	    { tail -20 $(HANDOFF)/work/$(1)/$(3)/views.log; exit 1; }
endef

# The kit's RC rules hold one model, so one extraction serves every corner.
handoff_notes = "Nules-FHC $(2) hand-off, revision $(1), generated by make handoff-$(1)" \
    "from $(HANDOFF_SOURCE_$(1))/$(2)/$(HANDOFF_STAGE_$(1)).*." \
    "$(2).odb is the layout tool's own database; $(2).def holds the same layout." \
    "$(2).spef is the only extraction. The kit's RC rules hold one model, so the" \
    "same parasitics serve the slow, typical and fast corners." \
    "The SRAMs have a typical timing view only, so the slow and fast Liberty" \
    "arcs through them, and every figure that rests on those arcs, are estimates."

# Folder of a revision's view at one corner: $(1) revision, $(2) view name
view_dir_fhc_slice = $(HANDOFF)/work/$(1)/fhc_slice/views_final
view_dir_fhc_top   = $(HANDOFF)/work/$(1)/$(2)/views

# $(1) revision, $(2) level
define handoff_level
$(HANDOFF)/$(1)/$(2)/SHA256SUMS: $(HANDOFF)/work/$(1)/$(2)/snapshot $$(HANDOFF_VIEWS_$(1)_$(2)) $(SDC_$(2)) $(SHIFT_SDC_$(2))
	@rm -rf $$(@D) && mkdir -p $$(@D)
	cp $(HANDOFF)/work/$(1)/$(2)/final.odb $$(@D)/$(2).odb
	cp $(HANDOFF)/work/$(1)/$(2)/final.def $$(@D)/$(2).def
	cp $(HANDOFF)/work/$(1)/$(2)/final.gds $$(@D)/$(2).gds
	cp $(HANDOFF)/work/$(1)/$(2)/final.v $$(@D)/$(2).v
	cp $(HANDOFF)/work/$(1)/$(2)/final.spef $$(@D)/$(2).spef
	cp $(call view_dir_$(2),$(1),slow)/$(2).lef $(call view_dir_$(2),$(1),slow)/$(2)_views.sdc $$(@D)/
	cp $(foreach view,slow typical fast,$(call view_dir_$(2),$(1),$(view))/$(2)_$(view).lib) $$(@D)/
	cp $(SDC_$(2)) $(SHIFT_SDC_$(2)) $$(@D)/
	@printf '%s\n' $(call handoff_notes,$(1),$(2)) > $$(@D)/NOTES
	cd $$(@D) && sha256sum $$$$(ls | grep -v SHA256SUMS) > SHA256SUMS
endef

# The slice's views are the final views of its own flow, copied with its
# layout. The top's come from the sessions above.
define handoff_revision
$(call handoff_snapshot,$(1),fhc_slice)
$(call handoff_snapshot,$(1),fhc_top)
$(call handoff_top_view,$(1),SS,slow)
$(call handoff_top_view,$(1),TT,typical)
$(call handoff_top_view,$(1),FF,fast)
$(call handoff_top_match,$(1))

HANDOFF_VIEWS_$(1)_fhc_slice :=
HANDOFF_VIEWS_$(1)_fhc_top   := $(foreach view,slow typical fast,$(HANDOFF)/work/$(1)/$(view)/views/fhc_top_$(view).lib) \
                                $(HANDOFF)/work/$(1)/fhc_top/matched
$(call handoff_level,$(1),fhc_slice)
$(call handoff_level,$(1),fhc_top)

handoff-$(1): $(HANDOFF)/$(1)/fhc_slice/SHA256SUMS $(HANDOFF)/$(1)/fhc_top/SHA256SUMS
endef

$(eval $(call handoff_revision,A0))
$(eval $(call handoff_revision,A1))

handoff: handoff-A0 handoff-A1
