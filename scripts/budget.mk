# ============================================================================
# budget.mk
# Horizontal track budget of the top's strip
# ============================================================================

.PHONY: track_budget-fhc_top track_budget_case

TRACK_DEF       ?= $(BUILD)/fhc_top/3_4_detail_place.def
TRACK_SETTINGS  ?= flow/fhc_top.tcl
TRACK_SLICE_LEF ?= $(BUILD)/fhc_slice/views_final/fhc_slice.lef
TRACK_REPORT    ?= $(BUILD)/fhc_top/reports/track_budget.rpt
TRACK_CASES     := $(BUILD)/budget/cases

TRACK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
             $(wildcard $(PLATFORM_DIR)/lef/fakeram*.lef) \
             $(wildcard $(TRACK_SLICE_LEF))

track_budget = $(PYTHON) scripts/track_budget.py $(1) --settings $(TRACK_SETTINGS) \
               $(foreach lef,$(TRACK_LEFS),--lef $(lef)) $(2)

# A missing slice abstract fails the report, not the bad cases, which name
# no slice pin.
# The layout is read where it stands and never rebuilt from here, since
# its folder belongs to the layout flow. A missing DEF fails the target.
track_budget-fhc_top:
	test -f $(TRACK_SLICE_LEF)
	$(call track_budget,$(TRACK_DEF),--report $(TRACK_REPORT)) > /dev/null
	@sed -n '/^cut /,/^$$/p' $(TRACK_REPORT)

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# Each case must be rejected with its own message: a top without slices
# and a net statement left open.
track_budget_case:
	@mkdir -p $(TRACK_CASES)
	! $(call track_budget,tests/cases/track_budget_no_slices.def) > $(TRACK_CASES)/no_slices.log 2>&1
	grep -q "^track_budget FAIL: no fhc_slice instances" $(TRACK_CASES)/no_slices.log
	! $(call track_budget,tests/cases/track_budget_open_net.def) > $(TRACK_CASES)/open_net.log 2>&1
	grep -q "^track_budget FAIL: net launch not closed" $(TRACK_CASES)/open_net.log
	! $(call track_budget,$(TRACK_CASES)/missing.def) > $(TRACK_CASES)/missing.log 2>&1
	grep -q "^track_budget FAIL: no DEF file" $(TRACK_CASES)/missing.log
