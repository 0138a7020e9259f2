# ============================================================================
# a1.mk
# A1 respin tree and its testbench runs
# ============================================================================

A1_DIR      := $(BUILD)/a1
A1_TREE     := $(A1_DIR)/tree
A1_A0_TREE  := $(A1_DIR)/a0_bench_tree
A1_DESIGNS  := $(A1_DIR)/designs
A1_LOGS     := $(A1_DIR)/logs
A1_RTL      := eco/a1_rtl.patch
A1_BENCH    := eco/a1_bench_slice.patch eco/a1_bench_top.patch
A1_PATCH    := patch -p1 --batch --forward --no-backup-if-mismatch --reject-file=-

.PHONY: a1-tree a1-bench-fhc_slice a1-bench-fhc_top a1-benches a1-fails-on-a0 a1-a0-bench-fhc_slice \
        a1-a0-bench-fhc_top a1-patch-check

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# Each tree is the working copy of every file that git lists, with patches
# applied, rebuilt whole when a patch or the content of a listed file changes.
# The listed files are stamped, not named as prerequisites, because some of
# them (the pictures in doc/) are targets of the layout flow.
$(A1_DIR)/sources.stamp: FORCE
	@mkdir -p $(A1_DIR)
	@git ls-files -z | xargs -0 sha256sum > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(A1_TREE)/.applied: $(A1_RTL) $(A1_BENCH) $(A1_DIR)/sources.stamp
	rm -rf $(A1_TREE)
	mkdir -p $(A1_TREE)
	git ls-files -z | xargs -0 cp --parents -t $(A1_TREE)
	cd $(A1_TREE) && $(A1_PATCH) < $(CURDIR)/$(A1_RTL)
	cd $(A1_TREE) && for patch in $(A1_BENCH); do $(A1_PATCH) < $(CURDIR)/$$patch || exit 1; done
	touch $@

# A0 RTL with the A1 testbench
$(A1_A0_TREE)/.applied: $(A1_BENCH) $(A1_DIR)/sources.stamp
	rm -rf $(A1_A0_TREE)
	mkdir -p $(A1_A0_TREE)
	git ls-files -z | xargs -0 cp --parents -t $(A1_A0_TREE)
	cd $(A1_A0_TREE) && for patch in $(A1_BENCH); do $(A1_PATCH) < $(CURDIR)/$$patch || exit 1; done
	touch $@

a1-tree: $(A1_TREE)/.applied

# ----------------------------------------------------------------------------
# A1 benches on the A1 RTL
# ----------------------------------------------------------------------------
# Every A0 run again with +a1, which sets the A1 expectations; the slice's
# tracker run is replaced by its A1 version.
$(A1_DESIGNS)/%.json $(A1_DESIGNS)/%.root.json $(A1_DESIGNS)/%.toml: $(A1_TREE)/.applied eco/a1_design.py
	$(PYTHON) eco/a1_design.py $(A1_TREE) $* $(A1_DESIGNS)

a1-bench-fhc_slice a1-bench-fhc_top: a1-bench-%: $(A1_DESIGNS)/%.json $(A1_DESIGNS)/%.toml
	cd $(A1_TREE) && signoff run ../designs/$*.toml --only design,bench -j $(THREADS) \
	    --out $(CURDIR)/$(BUILD)/signoff/a1.$*.function

a1-benches: a1-bench-fhc_slice a1-bench-fhc_top

# The A0 benches on the A0 RTL, with the A1 testbench patch applied
a1-a0-bench-fhc_slice a1-a0-bench-fhc_top: a1-a0-bench-%: $(A1_A0_TREE)/.applied
	cd $(A1_A0_TREE) && signoff run signoff/$*.toml --only design,bench -j $(THREADS) \
	    --out $(CURDIR)/$(BUILD)/signoff/a1.a0.$*.function

# ----------------------------------------------------------------------------
# A1 cases on the A0 RTL
# ----------------------------------------------------------------------------
# Passes only when both runs fail, each with the error that the A1 change
# removes: the slice's lookup_ready still high at two free entries, and gid 0
# kept under root squash.
A1_SLICE_CASE := +test=a1_tracker +a1
A1_SLICE_SAYS := a miss was accepted with 2 entries free
A1_TOP_CASE   := +test=permission +seed=3 +a1
A1_TOP_SAYS   := A1 squash: [0-9]* requests, [1-9][0-9]* answered wrong

a1-fails-on-a0: $(A1_A0_TREE)/.applied
	@mkdir -p $(A1_LOGS)
	@if cd $(A1_A0_TREE) && $(call run_sim,tb/slice/fhc_slice_tb.f,fhc_slice_tb,1,$(A1_SLICE_CASE),$(CURDIR)/$(A1_LOGS)/a0_slice_a1_tracker.log); then \
	    echo "a1-fails-on-a0: the slice's A1 case passed on the A0 RTL"; exit 1; fi
	@grep -q "^BENCH FAIL" $(A1_LOGS)/a0_slice_a1_tracker.log && grep -q "$(A1_SLICE_SAYS)" $(A1_LOGS)/a0_slice_a1_tracker.log \
	    || { echo "a1-fails-on-a0: the slice run failed without the expected error, see $(A1_LOGS)/a0_slice_a1_tracker.log"; exit 1; }
	@if cd $(A1_A0_TREE) && $(call run_sim,tb/top/fhc_top_tb.f,fhc_top_tb,1,$(A1_TOP_CASE),$(CURDIR)/$(A1_LOGS)/a0_top_permission.log); then \
	    echo "a1-fails-on-a0: the top's A1 case passed on the A0 RTL"; exit 1; fi
	@grep -q "^BENCH FAIL" $(A1_LOGS)/a0_top_permission.log && grep -q "$(A1_TOP_SAYS)" $(A1_LOGS)/a0_top_permission.log \
	    || { echo "a1-fails-on-a0: the top run failed without the expected error, see $(A1_LOGS)/a0_top_permission.log"; exit 1; }
	@echo "a1-fails-on-a0: both A1 cases fail on the A0 RTL as expected"
	@grep -m 1 "$(A1_SLICE_SAYS)" $(A1_LOGS)/a0_slice_a1_tracker.log
	@grep -m 1 "$(A1_TOP_SAYS)" $(A1_LOGS)/a0_top_permission.log

# ----------------------------------------------------------------------------
# Patches against the working files
# ----------------------------------------------------------------------------
# A fresh copy every time, so that edits made since the last tree are seen
a1-patch-check:
	rm -rf $(A1_DIR)/patch_check
	mkdir -p $(A1_DIR)/patch_check
	git ls-files -z | xargs -0 cp --parents -t $(A1_DIR)/patch_check
	cd $(A1_DIR)/patch_check && $(A1_PATCH) < $(CURDIR)/$(A1_RTL) && for patch in $(A1_BENCH); do $(A1_PATCH) < $(CURDIR)/$$patch || exit 1; done
	rm -rf $(A1_DIR)/patch_check
	@echo "a1-patch-check: both patches apply to the working files"
