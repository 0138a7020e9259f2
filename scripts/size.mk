# ============================================================================
# size.mk
# Cell counts and hold buffer accounting of both levels
# ============================================================================

.PHONY: size size-fhc_slice size-fhc_top size_case

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# SIZE_INPUT_<level> and SIZE_REPORTS_<level> may point at a copy of a
# level's layout, so that figures can be taken while the layout is rebuilt.
SIZE_INPUT_fhc_slice   ?= $(BUILD)/fhc_slice
SIZE_INPUT_fhc_top     ?= $(BUILD)/fhc_top
SIZE_REPORTS_fhc_slice ?= $(SIZE_INPUT_fhc_slice)/reports
SIZE_REPORTS_fhc_top   ?= $(SIZE_INPUT_fhc_top)/reports
SIZE_SLICE_LEF         ?= $(BUILD)/fhc_slice/views_final/fhc_slice.lef

SIZE_LEFS := $(addprefix --lef $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
    asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram_256x128.lef)

SIZE_BLOCKS_fhc_slice    :=
SIZE_BLOCKS_fhc_top       = --lef $(SIZE_SLICE_LEF) --block fhc_slice=$(SIZE_INPUT_fhc_slice)/6_final.def
SIZE_CELL_LEFS_fhc_slice :=
SIZE_CELL_LEFS_fhc_top    = --lef $(SIZE_SLICE_LEF)

# The top's plain stage flops pass the slices' chains, so a hold buffer on
# their D pin is on a scan shift path.
SIZE_STAGES_fhc_slice :=
SIZE_STAGES_fhc_top   := --stage '*slice_scan_in_stage_q*' --stage '*slice_scan_out_stage_q*'

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
define level_size
size-$(1):
	@mkdir -p $$(SIZE_REPORTS_$(1))
	$(PYTHON) scripts/cell_counts.py --level $(1) --synth $$(SIZE_INPUT_$(1))/1_synth.v \
	    --def $$(SIZE_INPUT_$(1))/6_final.def $(SIZE_LEFS) $$(SIZE_BLOCKS_$(1)) \
	    -o $$(SIZE_REPORTS_$(1))/size.rpt > /dev/null
	$(PYTHON) scripts/hold_buffers.py --level $(1) --def $$(SIZE_INPUT_$(1))/6_final.def \
	    --netlist $$(SIZE_INPUT_$(1))/6_final.v $(SIZE_LEFS) $$(SIZE_CELL_LEFS_$(1)) $$(SIZE_STAGES_$(1)) \
	    --sinks $$(SIZE_INPUT_$(1))/reports/6_final_clock_sinks.rpt \
	    --chains $$(SIZE_INPUT_$(1))/reports/3_2_scan_chains.rpt \
	    -o $$(SIZE_REPORTS_$(1))/hold_buffers.rpt > /dev/null
	@tail -n 1 $$(SIZE_REPORTS_$(1))/size.rpt
	@tail -n 1 $$(SIZE_REPORTS_$(1))/hold_buffers.rpt
endef

$(eval $(call level_size,fhc_slice))
$(eval $(call level_size,fhc_top))

size: size-fhc_slice size-fhc_top

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# Both scripts must stop on a netlist line that they cannot parse, and on a
# missing layout.
SIZE_CASE := $(BUILD)/size/size_case.rpt

size_case:
	@mkdir -p $(dir $(SIZE_CASE))
	! $(PYTHON) scripts/hold_buffers.py --level case --def tests/cases/hold_buffers_bad.def \
	    --netlist tests/cases/hold_buffers_bad.v $(SIZE_LEFS) 2> $(SIZE_CASE)
	! $(PYTHON) scripts/cell_counts.py --level case --synth tests/cases/hold_buffers_bad.v \
	    --def tests/cases/hold_buffers_bad.def $(SIZE_LEFS) 2>> $(SIZE_CASE)
	! $(PYTHON) scripts/hold_buffers.py --level case --def tests/cases/missing.def \
	    --netlist tests/cases/hold_buffers_bad.v $(SIZE_LEFS) 2>> $(SIZE_CASE)
	@cat $(SIZE_CASE)
	test "$$(grep -c 'FAIL tests/cases/hold_buffers_bad.v:17: unparsed netlist line: always' $(SIZE_CASE))" = 2
	grep -q 'FAIL cannot read DEF tests/cases/missing.def' $(SIZE_CASE)
