# ============================================================================
# mutants.mk
# Mutant draws of every level
# ============================================================================

.PHONY: mutants-fhc_slice mutants-fhc_slice-a1 mutants-fhc_top mutants-fhc_top-a1

# ----------------------------------------------------------------------------
# Mutant draws
# ----------------------------------------------------------------------------
# make mutants-LEVEL SEED=N draws with --seed N, each draw in a folder of its
# own; without SEED the check's default draw.
SEED ?=
draw_flag   = $(if $(SEED),--seed $(SEED),)
draw_folder = $(BUILD)/signoff/mutants.$(1)$(if $(SEED),.seed$(SEED),)

mutants-fhc_slice:
	signoff run signoff/fhc_slice.toml --only design,bench,mutants $(draw_flag) -j $(THREADS) \
	    --out $(call draw_folder,fhc_slice)

mutants-fhc_slice-a1: $(A1_DESIGNS)/fhc_slice.root.json
	signoff run signoff/fhc_slice-a1.toml --only design,bench,mutants $(draw_flag) -j $(THREADS) \
	    --out $(call draw_folder,fhc_slice-a1)

mutants-fhc_top:
	signoff run signoff/fhc_top.toml --only design,bench,mutants $(draw_flag) -j $(THREADS) \
	    --out $(call draw_folder,fhc_top)

mutants-fhc_top-a1: $(A1_DESIGNS)/fhc_top.root.json
	signoff run signoff/fhc_top-a1.toml --only design,bench,mutants $(draw_flag) -j $(THREADS) \
	    --out $(call draw_folder,fhc_top-a1)
