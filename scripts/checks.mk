# ============================================================================
# checks.mk
# The project's own reset, scan, clock tree and flat timing checks
# ============================================================================

include tools/checks.mk

CELL_MODELS   ?= $(PLATFORM_DIR)/verilog/stdcell
MEMORY_MODELS := tb/models/fhc_fault_pkg.sv tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv

# The kit has simulation models of its RVT cells only. Netlists are copied
# with their LVT and SLVT cells renamed to RVT, whose logic is the same.
GATE_MODELS = $(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v) $(CELL_MODELS)/empty.v

report_result = status=$$?; grep -h -E '^$(1)' $(2); exit $$status

# ----------------------------------------------------------------------------
# What each level's checks read
# ----------------------------------------------------------------------------
# A file of RTL_REPLACE takes the place of the design file of the same name,
# and NETLIST_fhc_slice and NETLIST_fhc_top may name other netlists; both
# serve the bad inputs on which each check is seen to fail.
RTL_REPLACE ?=
NETLIST_fhc_slice ?= $(BUILD)/fhc_slice/6_final.v
NETLIST_fhc_top   ?= $(BUILD)/fhc_top/6_final.v

CHECK_RTL_fhc_slice = $(SLICE_RTL)
CHECK_RTL_fhc_top   = $(TOP_RTL)
CHAINS_fhc_slice    := 28
CHAINS_fhc_top      := 182
DEFINE_fhc_slice    :=
DEFINE_fhc_top      := +define+FHC_TOP
# The top's netlist holds each slice as an instance of the slice's netlist.
GATE_NETLISTS_fhc_slice = $(CHECKS_fhc_slice)/netlist_rvt.v
GATE_NETLISTS_fhc_top   = $(CHECKS_fhc_slice)/netlist_rvt.v $(CHECKS_fhc_top)/netlist_rvt.v
BLOCK_CHAINS_fhc_slice  =
BLOCK_CHAINS_fhc_top    = --block fhc_slice=$(NETLIST_fhc_slice):$(CHAINS_fhc_slice)

CHECKS_fhc_slice ?= $(BUILD)/fhc_slice/checks
CHECKS_fhc_top   ?= $(BUILD)/fhc_top/checks

define level_checks
.PHONY: $(1)-checks $(1)-reset_xcheck $(1)-reset_xcheck-rtl $(1)-reset_xcheck-netlist $(1)-scan_shift

$$(CHECKS_$(1))/netlist_rvt.v: $$(NETLIST_$(1)) FORCE
	@mkdir -p $$(CHECKS_$(1))
	@sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $$< > $$@

# ----------------------------------------------------------------------------
# Reset X check
# ----------------------------------------------------------------------------
$(1)-reset_xcheck: $(1)-reset_xcheck-rtl $(1)-reset_xcheck-netlist

$(1)-reset_xcheck-rtl:
	@mkdir -p $$(CHECKS_$(1))
	@printf '%s\n' $$(DEFINE_$(1)) $(MEMORY_MODELS) \
	    $$(foreach file,$$(CHECK_RTL_$(1)),$$(or $$(filter %/$$(notdir $$(file)),$$(RTL_REPLACE)),$$(file))) \
	    tb/models/ICGx1_ASAP7_75t_R.sv scripts/reset_xcheck.sv > $$(CHECKS_$(1))/reset_xcheck_rtl.f
	@echo "reset_xcheck: $(1) RTL"
	@$$(call run_check_sim,$$(CHECKS_$(1))/reset_xcheck_rtl.f,reset_xcheck_tb,$$(CHECKS_$(1))/reset_xcheck_rtl.log); \
	    $$(call report_result,reset_xcheck,$$(CHECKS_$(1))/reset_xcheck_rtl.log)

$(1)-reset_xcheck-netlist: $$(GATE_NETLISTS_$(1))
	@printf '%s\n' $$(DEFINE_$(1)) rtl/common/fhc_pkg.sv $(MEMORY_MODELS) $(GATE_MODELS) $$(GATE_NETLISTS_$(1)) \
	    scripts/reset_xcheck.sv > $$(CHECKS_$(1))/reset_xcheck_netlist.f
	@echo "reset_xcheck: $$(NETLIST_$(1))"
	@$$(call run_check_gate_sim,$$(CHECKS_$(1))/reset_xcheck_netlist.f,reset_xcheck_tb,$$(CHECKS_$(1))/reset_xcheck_netlist.log); \
	    $$(call report_result,reset_xcheck,$$(CHECKS_$(1))/reset_xcheck_netlist.log)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# The chains are traced from the netlist itself, so a cut or crossed link
# shows in both the trace and the shift.
$(1)-scan_shift: $$(GATE_NETLISTS_$(1))
	@printf '%s\n' $$(DEFINE_$(1)) $(MEMORY_MODELS) $(GATE_MODELS) $$(GATE_NETLISTS_$(1)) \
	    $$(CHECKS_$(1))/scan_chains_pkg.sv scripts/scan_shift.sv > $$(CHECKS_$(1))/scan_shift.f
	@$(PYTHON) scripts/scan_chains.py $$(NETLIST_$(1)) --top $(1) --chains $$(CHAINS_$(1)) $$(BLOCK_CHAINS_$(1)) \
	    --package $$(CHECKS_$(1))/scan_chains_pkg.sv > $$(CHECKS_$(1))/scan_chains.rpt; \
	    traced=$$$$?; tail -3 $$(CHECKS_$(1))/scan_chains.rpt; \
	    $$(call run_check_gate_sim,$$(CHECKS_$(1))/scan_shift.f,scan_shift_tb,$$(CHECKS_$(1))/scan_shift.log); \
	    shifted=$$$$?; grep -h '^scan_shift' $$(CHECKS_$(1))/scan_shift.log; [ $$$$traced -eq 0 ] && [ $$$$shifted -eq 0 ]
endef

$(eval $(call level_checks,fhc_slice))
$(eval $(call level_checks,fhc_top))

fhc_slice-checks: fhc_slice-layout_checks fhc_slice-reset_xcheck fhc_slice-scan_shift fhc_slice-clock_tree
fhc_top-checks: fhc_top-layout_checks fhc_top-reset_xcheck fhc_top-scan_shift fhc_top-flat_timing

# ----------------------------------------------------------------------------
# Clock tree of the slice
# ----------------------------------------------------------------------------
INSERTION_LIMIT ?= 350
SKEW_LIMIT      ?= 80

.PHONY: fhc_slice-clock_tree
fhc_slice-clock_tree:
	@mkdir -p $(CHECKS_fhc_slice)
	@PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(BUILD)/fhc_slice SDC_FILE=constraints/fhc_slice.func.sdc \
	INSERTION_LIMIT=$(INSERTION_LIMIT) SKEW_LIMIT=$(SKEW_LIMIT) \
	$(call run_pnr,scripts/clock_tree_report.tcl,$(CHECKS_fhc_slice)/clock_tree.log); \
	    status=$$?; sed -n '/^kind /,$$p' $(CHECKS_fhc_slice)/clock_tree.log; exit $$status

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy, with the block-wide clock tree
# ----------------------------------------------------------------------------
# Read from the whole sign-off runs of both levels: each level's netlist as
# sign-off wrote it from the layout, and its parasitics at each corner.
SIGNOFF_OUT_fhc_slice ?= $(BUILD)/signoff/fhc_slice
SIGNOFF_OUT_fhc_top   ?= $(BUILD)/signoff/fhc_top
FLAT_SDC_func         ?= constraints/fhc_top.func.sdc
FLAT_SDC_shift        ?= constraints/fhc_top.shift.sdc
FLAT_OUT              ?= $(CHECKS_fhc_top)/flat
FLAT_INSERTION_LIMIT  ?= 595
FLAT_SKEW_LIMIT       ?= 100

# $(1) mode, $(2) signoff corner, $(3) library corner
define flat_corner
.PHONY: fhc_top-flat_timing-$(1)-$(2)
fhc_top-flat_timing-$(1)-$(2):
	@mkdir -p $(FLAT_OUT)
	@PLATFORM_DIR=$(PLATFORM_DIR) LIB_CORNER=$(3) CORNER_NAME=$(2) MODE=$(1) SDC_FILE=$$(FLAT_SDC_$(1)) \
	TOP_NETLIST=$(SIGNOFF_OUT_fhc_top)/layout/final.v SLICE_NETLIST=$(SIGNOFF_OUT_fhc_slice)/layout/final.v \
	TOP_SPEF=$(SIGNOFF_OUT_fhc_top)/parasitics/$(3).spef SLICE_SPEF=$(SIGNOFF_OUT_fhc_slice)/parasitics/$(3).spef \
	SLICE_PATTERN='u_slice*' REPORT=$(FLAT_OUT)/$(1)_$(2).rpt \
	INSERTION_LIMIT=$(FLAT_INSERTION_LIMIT) SKEW_LIMIT=$(FLAT_SKEW_LIMIT) \
	$$(call run_pnr,scripts/flat_timing.tcl,$(FLAT_OUT)/$(1)_$(2).log); \
	    $$(call report_result,flat_timing,$(FLAT_OUT)/$(1)_$(2).log)
endef

FLAT_RUNS := func-slow func-typical func-fast shift-slow shift-typical shift-fast
$(eval $(call flat_corner,func,slow,SS))
$(eval $(call flat_corner,func,typical,TT))
$(eval $(call flat_corner,func,fast,FF))
$(eval $(call flat_corner,shift,slow,SS))
$(eval $(call flat_corner,shift,typical,TT))
$(eval $(call flat_corner,shift,fast,FF))

# Every run is made, and the target fails if any of them failed.
.PHONY: fhc_top-flat_timing
fhc_top-flat_timing:
	@failed=0; for run in $(FLAT_RUNS); do $(MAKE) --no-print-directory fhc_top-flat_timing-$$run || failed=1; done; \
	    exit $$failed

# The flat timing must fail on its bad input: the functional constraints with
# the core clock at 600 ps, which no path of the block meets.
.PHONY: flat_timing_case
flat_timing_case:
	@mkdir -p $(FLAT_OUT)
	@sed 's/^create_clock -name clk -period 888 /create_clock -name clk -period 600 /' constraints/fhc_top.func.sdc \
	    > $(FLAT_OUT)/bad_period.sdc
	@grep -q "period 600 " $(FLAT_OUT)/bad_period.sdc
	! $(MAKE) --no-print-directory fhc_top-flat_timing-func-slow FLAT_SDC_func=$(FLAT_OUT)/bad_period.sdc \
	    FLAT_OUT=$(FLAT_OUT)/bad
	grep -q "^flat_timing FAIL: func slow: setup WNS -" $(FLAT_OUT)/bad/func_slow.log
