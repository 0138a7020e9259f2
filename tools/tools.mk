# ============================================================================
# tools.mk
# Commands of the installed synthesis, layout, simulation and proof tools
# ============================================================================

SYNTH   := gatesyn
PNR     := laypnr
SIM     := poppy
EQUIV   := eqcheck
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# Settings of the layout tool's own, read by a level's floorplan stage and
# kept in its database
LAYOUT_HOOK_fhc_slice :=
LAYOUT_HOOK_fhc_top   := tools/fhc_top_layout.tcl

# Options of the layout tool's own that every stage's repairs take
LAYOUT_OPTIONS := tools/layout_options.tcl
export LAYOUT_OPTIONS

# $(call run_synth,LEVEL,FILELIST,SDC,OUTDIR,BLOCKS,LOG)
run_synth = $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) $(THREADS) $(5) > $(6) 2>&1

# $(call run_pnr,SCRIPT,LOG)
run_pnr = $(PNR) -threads $(THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1

# $(call run_sim,FILELIST,TOP,SEED,PLUSARGS,LOG)
run_sim = $(SIM) sim -f $(1) --top $(2) --seed $(3) $(4) > $(5) 2>&1

# $(call run_equiv_level,LEVEL,FILELIST,NETLIST,WORKDIR,BLOCKS)
run_equiv_level = tools/equiv.sh $(1) $(2) $(3) $(4) $(THREADS) $(5)
