# ============================================================================
# checks.mk
# Simulator commands of the reset and scan checks
# ============================================================================

# $(call run_check_sim,FILELIST,TOP,LOG)
run_check_sim = $(SIM) sim --threads $(THREADS) --build-threads $(THREADS) -f $(1) --top $(2) --seed 1 > $(3) 2>&1

# Gate netlists run at zero delay from X.
# $(call run_check_gate_sim,FILELIST,TOP,LOG,PLUSARGS)
run_check_gate_sim = $(SIM) sim --threads $(THREADS) --build-threads $(THREADS) -nospecify -f $(1) --top $(2) --seed 1 $(4) > $(3) 2>&1
