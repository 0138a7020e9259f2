# ============================================================================
# checks.mk
# Reset, scan and clock tree checks of the slice
# ============================================================================

include tools/checks.mk

.PHONY: fhc_slice-checks fhc_slice-reset_xcheck fhc_slice-reset_xcheck-rtl fhc_slice-reset_xcheck-netlist \
        fhc_slice-scan_shift fhc_slice-clock_tree

CHECKS      ?= $(BUILD)/fhc_slice/checks
CELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
NETLIST     ?= $(BUILD)/fhc_slice/6_final.v

# A file of RTL_REPLACE takes the place of the design file of the same name.
RTL_REPLACE ?=
CHECK_RTL    = $(foreach file,$(SLICE_RTL),$(or $(filter %/$(notdir $(file)),$(RTL_REPLACE)),$(file)))

MEMORY_MODELS := tb/models/fhc_fault_pkg.sv tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv

# The kit has simulation models of its RVT cells only. The netlist is copied
# with its LVT and SLVT cells renamed to RVT, whose logic is the same.
GATE_MODELS = $(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v) $(CELL_MODELS)/empty.v

$(CHECKS)/netlist_rvt.v: $(NETLIST) FORCE
	@mkdir -p $(CHECKS)
	@sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $< > $@

report_result = status=$$?; grep -h -E '^$(1)' $(2); exit $$status

fhc_slice-checks: fhc_slice-reset_xcheck fhc_slice-scan_shift fhc_slice-clock_tree

# ----------------------------------------------------------------------------
# Reset X check
# ----------------------------------------------------------------------------
fhc_slice-reset_xcheck: fhc_slice-reset_xcheck-rtl fhc_slice-reset_xcheck-netlist

fhc_slice-reset_xcheck-rtl:
	@mkdir -p $(CHECKS)
	@printf '%s\n' $(MEMORY_MODELS) $(CHECK_RTL) tb/models/ICGx1_ASAP7_75t_R.sv scripts/reset_xcheck.sv > $(CHECKS)/reset_xcheck_rtl.f
	@echo "reset_xcheck: RTL"
	@$(call run_check_sim,$(CHECKS)/reset_xcheck_rtl.f,reset_xcheck_tb,$(CHECKS)/reset_xcheck_rtl.log); \
	    $(call report_result,reset_xcheck,$(CHECKS)/reset_xcheck_rtl.log)

fhc_slice-reset_xcheck-netlist: $(CHECKS)/netlist_rvt.v
	@printf '%s\n' $(MEMORY_MODELS) $(GATE_MODELS) $< scripts/reset_xcheck.sv > $(CHECKS)/reset_xcheck_netlist.f
	@echo "reset_xcheck: $(NETLIST)"
	@$(call run_check_gate_sim,$(CHECKS)/reset_xcheck_netlist.f,reset_xcheck_tb,$(CHECKS)/reset_xcheck_netlist.log); \
	    $(call report_result,reset_xcheck,$(CHECKS)/reset_xcheck_netlist.log)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# The chains are traced from the netlist itself, so a cut or crossed link
# shows in both the trace and the shift.
fhc_slice-scan_shift: $(CHECKS)/netlist_rvt.v
	@printf '%s\n' $(MEMORY_MODELS) $(GATE_MODELS) $< $(CHECKS)/scan_chains_pkg.sv scripts/scan_shift.sv > $(CHECKS)/scan_shift.f
	@$(PYTHON) scripts/scan_chains.py $(NETLIST) --package $(CHECKS)/scan_chains_pkg.sv > $(CHECKS)/scan_chains.rpt; \
	    traced=$$?; cat $(CHECKS)/scan_chains.rpt; \
	    $(call run_check_gate_sim,$(CHECKS)/scan_shift.f,scan_shift_tb,$(CHECKS)/scan_shift.log); \
	    shifted=$$?; grep -h '^scan_shift' $(CHECKS)/scan_shift.log; [ $$traced -eq 0 ] && [ $$shifted -eq 0 ]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
INSERTION_LIMIT ?= 350
SKEW_LIMIT      ?= 80

fhc_slice-clock_tree:
	@mkdir -p $(CHECKS)
	@PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(BUILD)/fhc_slice SDC_FILE=constraints/fhc_slice.func.sdc \
	INSERTION_LIMIT=$(INSERTION_LIMIT) SKEW_LIMIT=$(SKEW_LIMIT) \
	$(call run_pnr,scripts/clock_tree_report.tcl,$(CHECKS)/clock_tree.log); \
	    status=$$?; sed -n '/^kind /,$$p' $(CHECKS)/clock_tree.log; exit $$status
