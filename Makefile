# ============================================================================
# Makefile
# Builds, checks and signs off both levels of Nules-FHC
# ============================================================================

SHELL   := /bin/bash
THREADS ?= 4
LEVELS  := fhc_slice fhc_top
BUILD   := build
STAMPS  := $(BUILD)/stamps
PYTHON  ?= python3

include tools/tools.mk

.SECONDARY:
.PHONY: all synth test ci bench early model clean-level FORCE
all: synth

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
design_list = $(shell $(PYTHON) scripts/design_files.py designs/$(1).json $(2))

SLICE_RTL := $(call design_list,fhc_slice,rtl)
TOP_RTL   := $(call design_list,fhc_top,rtl)

# Hardened blocks that the top keeps as instances, with the slow view that
# its synthesis reads: the routed slice's, or with SLICE_VIEWS=views_early
# the one written at the slice's global placement, for the early check.
SLICE_VIEWS    ?= views_final
SLICE_VIEW     := $(BUILD)/fhc_slice/$(SLICE_VIEWS)/fhc_slice_slow.lib
BLOCKS_fhc_slice :=
BLOCKS_fhc_top   := fhc_slice=$(SLICE_VIEW)
EQUIV_BLOCKS_fhc_slice :=
EQUIV_BLOCKS_fhc_top   := fhc_slice

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# A stage is redone when the content of its inputs changes: each stage
# depends on a stamp that is rewritten only then.
SYNTH_VIEWS_fhc_slice :=
SYNTH_VIEWS_fhc_top   := $(SLICE_VIEW)

.SECONDEXPANSION:
$(STAMPS)/%.synth: FORCE $$(SYNTH_VIEWS_$$*)
	@scripts/content_stamp.sh $@ $(call design_list,$*,rtl) constraints/$*.func.sdc tools/synth.tcl designs/$*.json $(SYNTH_VIEWS_$*)

$(BUILD)/%/1_synth.v: $(STAMPS)/%.synth
	@mkdir -p $(BUILD)/$*/logs
	@$(PYTHON) scripts/design_files.py designs/$*.json rtl > $(BUILD)/$*/rtl.f
	$(call run_synth,$*,$(BUILD)/$*/rtl.f,constraints/$*.func.sdc,$(BUILD)/$*,$(BLOCKS_$*),$(BUILD)/$*/logs/1_synth.log)

synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/1_synth.v)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
-include flow/stages.mk
include scripts/checks.mk
-include scripts/size.mk
-include scripts/size_report.mk
-include eco/a1.mk
-include flow/eco.mk
-include scripts/release.mk
-include scripts/budget.mk
include scripts/mutants.mk

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------
model:
	$(MAKE) -C model model

FORCE:

# ----------------------------------------------------------------------------
# Checks run on every landing
# ----------------------------------------------------------------------------
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants

.PHONY: bench-fhc_slice bench-fhc_top early-fhc_slice early-fhc_top equiv-fhc_slice model-test vt-share-fhc_slice vt_share_case

# Runs of some checks keep folders of their own, so that the whole run's
# folder, which the top's levels check and the flat timing read, stays.
bench-fhc_slice:
	signoff run signoff/fhc_slice.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/fhc_slice.function

bench-fhc_top:
	signoff run signoff/fhc_top.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/fhc_top.function

model-test:
	$(PYTHON) -m pytest -q model tests

# The last netlist of the slice's flow through global placement, scan and
# spares included, against the RTL.
equiv-fhc_slice: $(BUILD)/fhc_slice/3_3_spares.odb
	$(call run_equiv_level,fhc_slice,$(BUILD)/fhc_slice/rtl.f,$(BUILD)/fhc_slice/3_3_spares.v,$(BUILD)/fhc_slice/equiv)

# Each level's final netlist against its RTL, the top's slices as black boxes
.PHONY: equiv-final-fhc_slice equiv-final-fhc_top
equiv-final-fhc_slice equiv-final-fhc_top: equiv-final-%: $(BUILD)/%/6_final.v
	$(call run_equiv_level,$*,$(BUILD)/$*/rtl.f,$(BUILD)/$*/6_final.v,$(BUILD)/$*/equiv_final,$(EQUIV_BLOCKS_$*))

early-fhc_slice: $(BUILD)/fhc_slice/3_3_spares.odb
	signoff run signoff/fhc_slice.toml --early $(BUILD)/fhc_slice/3_3_spares.def --out $(BUILD)/signoff/fhc_slice.early

early-fhc_top: fhc_slice-views_early
	$(MAKE) $(BUILD)/fhc_top/1_synth.v SLICE_VIEWS=views_early
	signoff run signoff/fhc_top.toml --early $(BUILD)/fhc_top/1_synth.v -D slice_views=$(BUILD)/fhc_slice/views_early \
	    --out $(BUILD)/signoff/fhc_top.early

# SLVT share of the placed slice, and the check seen to fail on its bad case
vt-share-fhc_slice: $(BUILD)/fhc_slice/3_3_spares.odb
	$(PYTHON) scripts/vt_share.py $(BUILD)/fhc_slice/3_3_spares.def

vt_share_case:
	! $(PYTHON) scripts/vt_share.py tests/cases/vt_share_bad.def

ci: model-test top-bad-cases vt_share_case vt-share-fhc_slice check_floorplan_case size_case track_budget_case fhc_slice-global_place equiv-fhc_slice early-fhc_slice early-fhc_top bench-fhc_slice bench-fhc_top

test: ci

# Checks of the top bench, each seen to fail on a copy of the RTL with its fault
.PHONY: top-bad-cases
top-bad-cases:
	$(MAKE) -f tb/top/bad_cases.mk top-bad-cases BUILD=$(BUILD)

# Fine reset sweeps over the key handshakes, a run that the design
# description does not list, in the simulator at both revisions
KEY_SWEEP_RUN := +test=reset_handshake +seed=9 +key_reset_sweep
KEY_SWEEP_LOGS := $(BUILD)/key_sweep

.PHONY: key-sweep-fhc_top
ci: key-sweep-fhc_top
key-sweep-fhc_top: a1-tree
	@mkdir -p $(KEY_SWEEP_LOGS)
	$(call run_sim,tb/top/fhc_top_tb.f,fhc_top_tb,1,$(KEY_SWEEP_RUN),$(KEY_SWEEP_LOGS)/a0.log) || \
	    { tail -5 $(KEY_SWEEP_LOGS)/a0.log; exit 1; }
	grep -q "^BENCH PASS" $(KEY_SWEEP_LOGS)/a0.log
	cd $(A1_TREE) && $(call run_sim,tb/top/fhc_top_tb.f,fhc_top_tb,1,$(KEY_SWEEP_RUN) +a1,$(CURDIR)/$(KEY_SWEEP_LOGS)/a1.log) || \
	    { tail -5 $(CURDIR)/$(KEY_SWEEP_LOGS)/a1.log; exit 1; }
	grep -q "^BENCH PASS" $(KEY_SWEEP_LOGS)/a1.log
	@echo "key-sweep-fhc_top: the key handshake sweeps pass at A0 and A1"

# Checks of the slice bench, each seen to fail on a copy of the RTL with its
# fault. The A1 cases patch a copy of the A1 tree.
.PHONY: slice-bad-cases
ci: slice-bad-cases
slice-bad-cases: a1-tree
	$(MAKE) -f tb/slice/bad_cases.mk slice-bad-cases BUILD=$(BUILD)

# ----------------------------------------------------------------------------
# Whole sign-off and every result
# ----------------------------------------------------------------------------
# One whole sign-off run at a time, the slice first, since the top's levels
# check reads the slice's run. The top's flat timing reads both runs.
.PHONY: signoff signoff-fhc_slice signoff-fhc_top results
SIGNOFF_FLAGS ?= -j 8
# The layouts repeat exactly at this thread count.
SIGNOFF_THREADS ?= 8

# The console output of each whole run is kept beside its folder, whose
# last line is the verdict that the summary of make signoff lists, and so
# is the table of its worst setup paths at SS and hold paths at FF.
# $(call run_signoff,CONFIGURATION,NAME)
run_signoff = @mkdir -p $(BUILD)/signoff; set -o pipefail; status=0; \
	signoff run $(1) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff/$(2).log || status=$$?; \
	$(PYTHON) scripts/worst_paths.py $(BUILD)/signoff/$(2) > $(BUILD)/signoff/$(2).worst_paths.rst || status=1; \
	cat $(BUILD)/signoff/$(2).worst_paths.rst; exit $$status

signoff-fhc_slice: fhc_slice-final
	$(call run_signoff,signoff/fhc_slice.toml,fhc_slice)

signoff-fhc_top: fhc_top-final
	$(call run_signoff,signoff/fhc_top.toml,fhc_top)

# Every result from the committed files: both levels of A0 to GDS, the A1
# change of each, the whole sign-off run of every level of both revisions,
# the project's own checks on both and the hand-off sets. Each step is its
# own make call, so that each reads what the one before it wrote, and every
# step is made, so that the summary lists each one that failed.
SIGNOFF_STEPS := fhc_slice-final fhc_top-final a1-tree fhc_slice-a1 fhc_top-a1 \
                 signoff-fhc_slice signoff-fhc_top signoff-fhc_slice-a1 signoff-fhc_top-a1 \
                 fhc_slice-checks fhc_top-checks equiv-final-fhc_slice equiv-final-fhc_top \
                 a1-own-checks a1-checks base_layers-fhc_slice base_layers-fhc_top handoff

SIGNOFF_LEVELS := fhc_slice fhc_top fhc_slice-a1 fhc_top-a1

# A level is signed off only when its run ends SIGNOFF PASS. SIGNOFF OPEN
# exits 0, so the summary reads the verdict line of each level and not only
# the steps' exit codes.
signoff:
	@mkdir -p $(BUILD)/signoff
	@rm -f $(foreach level,$(SIGNOFF_LEVELS),$(BUILD)/signoff/$(level).log)
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	    echo "== $$step $$(date -u +%H:%M:%S)"; \
	    $(MAKE) --no-print-directory $$step THREADS=$(SIGNOFF_THREADS) || failed="$$failed $$step"; \
	done; \
	echo "== done $$(date -u +%H:%M:%S)"; \
	open=""; for level in $(SIGNOFF_LEVELS); do \
	    verdict=$$(grep -h '^SIGNOFF ' $(BUILD)/signoff/$$level.log 2>/dev/null | tail -1); \
	    echo "make signoff: $$level: $${verdict:-no verdict}"; \
	    case "$$verdict" in "SIGNOFF PASS "*) ;; *) open="$$open $$level" ;; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: steps failed:$$failed"; fi; \
	if [ -n "$$open" ]; then echo "make signoff: not signed off:$$open"; fi; \
	if [ -n "$$failed$$open" ]; then exit 1; fi; \
	echo "make signoff: every step passed and every level is signed off"

results:
	$(MAKE) fhc_slice-final
	$(MAKE) fhc_top-final
	$(MAKE) fhc_slice-place fhc_top-place doc_images
	$(MAKE) signoff-fhc_slice
	$(MAKE) signoff-fhc_top
	$(MAKE) fhc_slice-checks fhc_top-checks
