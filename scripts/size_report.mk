# ============================================================================
# size_report.mk
# Cells and sign-off power by unit and kind
# ============================================================================

.PHONY: size-report-fhc_slice size-report-fhc_top power-split-fhc_slice power-split-fhc_top

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# SIZE_REPORT_INPUT_<level> holds a level's 1_synth.v and 6_final.v,
# POWER_RUN_<level> a sign-off run folder (power/instances.tsv, report.json);
# both may point at a copy, such as a release's build.
SIZE_REPORT_INPUT_fhc_slice ?= $(BUILD)/fhc_slice
SIZE_REPORT_INPUT_fhc_top   ?= $(BUILD)/fhc_top
SIZE_REPORT_OUTPUT_fhc_slice ?= $(BUILD)/fhc_slice/reports
SIZE_REPORT_OUTPUT_fhc_top   ?= $(BUILD)/fhc_top/reports
SIZE_REPORT_SLICE_LEF       ?= $(SIZE_REPORT_INPUT_fhc_slice)/views_final/fhc_slice.lef
POWER_RUN_fhc_slice         ?= $(BUILD)/signoff/fhc_slice
POWER_RUN_fhc_top           ?= $(BUILD)/signoff/fhc_top
POWER_LIMITS_fhc_slice      ?= signoff/fhc_slice.limits.toml
POWER_LIMITS_fhc_top        ?= signoff/fhc_top.limits.toml

SIZE_REPORT_LEFS := $(addprefix --lef $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
    asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram_256x128.lef)
SIZE_REPORT_BLOCK_LEFS_fhc_slice :=
SIZE_REPORT_BLOCK_LEFS_fhc_top    = --lef $(SIZE_REPORT_SLICE_LEF)

# The sign-off run adds power.macro_mw of the limits to each SRAM, and
# counts each slice at the power of the slice's own run.
POWER_BLOCKS_fhc_slice :=
POWER_BLOCKS_fhc_top    = --block fhc_slice=$(POWER_RUN_fhc_slice)/report.json

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
define level_size_report
size-report-$(1):
	@mkdir -p $$(SIZE_REPORT_OUTPUT_$(1))
	$(PYTHON) scripts/size_report.py --level $(1) $(SIZE_REPORT_LEFS) $$(SIZE_REPORT_BLOCK_LEFS_$(1)) \
	    --netlist $$(SIZE_REPORT_INPUT_$(1))/1_synth.v --netlist $$(SIZE_REPORT_INPUT_$(1))/6_final.v \
	    -o $$(SIZE_REPORT_OUTPUT_$(1))/size_units.rst

power-split-$(1):
	@mkdir -p $$(SIZE_REPORT_OUTPUT_$(1))
	$(PYTHON) scripts/power_split.py --level $(1) $(SIZE_REPORT_LEFS) $$(SIZE_REPORT_BLOCK_LEFS_$(1)) \
	    --run $$(POWER_RUN_$(1)) --netlist $$(SIZE_REPORT_INPUT_$(1))/6_final.v \
	    --limits $$(POWER_LIMITS_$(1)) $$(POWER_BLOCKS_$(1)) \
	    -o $$(SIZE_REPORT_OUTPUT_$(1))/power_split.rst
endef

$(eval $(call level_size_report,fhc_slice))
$(eval $(call level_size_report,fhc_top))
