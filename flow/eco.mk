# ============================================================================
# eco.mk
# A1 metal-only change of both levels and its checks
# ============================================================================

A1_DIR     ?= $(BUILD)/a1
A1_TREE    ?= $(A1_DIR)/tree
A1_DESIGNS ?= $(A1_DIR)/designs

$(A1_TREE)/designs/%.json:
	@echo "no A1 tree at $(A1_TREE): make a1-tree first"; exit 1

# Final A0 layout of each level, read and never rebuilt here: its content
# is stamped, so a new A0 layout brings a new A1.
A1_START_fhc_slice ?= $(BUILD)/fhc_slice
A1_START_fhc_top   ?= $(BUILD)/fhc_top

A1_SLICE_VIEWS := $(A1_DIR)/fhc_slice/views_final
A1_FLOW        := flow/7_1_eco.tcl flow/eco_cones.py $(FLOW_COMMON) $(FLOW_CLOCKED)

A1_LEVEL_INPUTS_fhc_slice := flow/fhc_slice.tcl flow/fhc_slice_floorplan.tcl $(SDC_fhc_slice) flow/fhc_slice_eco.tcl
A1_LEVEL_INPUTS_fhc_top   := flow/fhc_top.tcl flow/fhc_top_floorplan.tcl $(SDC_fhc_top) flow/fhc_top_eco.tcl \
                             $(A1_SLICE_VIEWS)/fhc_slice.lef $(A1_SLICE_VIEWS)/fhc_slice_slow.lib \
                             $(A1_SLICE_VIEWS)/fhc_slice_fast.lib

# The top's synthesis keeps the slice as a block with its slow view.
A1_SYNTH_VIEWS_fhc_slice :=
A1_SYNTH_VIEWS_fhc_top   := $(A1_SLICE_VIEWS)/fhc_slice_slow.lib
A1_BLOCKS_fhc_slice      :=
A1_BLOCKS_fhc_top        := fhc_slice=$(A1_SYNTH_VIEWS_fhc_top)

.PHONY: fhc_slice-a1 fhc_top-a1 a1-equiv-fhc_slice a1-equiv-fhc_top a1-equiv-a0-fhc_slice a1-equiv-a0-fhc_top \
        a1-signoff-fhc_slice a1-signoff-fhc_top signoff-fhc_slice-a1 signoff-fhc_top-a1 a1-eco-case a1-checks

# ----------------------------------------------------------------------------
# Level rules: $(1) level
# ----------------------------------------------------------------------------
define a1_level
# RTL of the A1 tree, with paths from the project's root. The tree is made
# by its own target, a1-tree, and is only read here: its rule depends on
# every listed file, pictures included, whose rules would rebuild A0.
$(A1_DIR)/$(1)/rtl.f: $(A1_TREE)/designs/$(1).json
	@mkdir -p $(A1_DIR)/$(1)
	$(PYTHON) scripts/design_files.py $(A1_TREE)/designs/$(1).json rtl | sed 's|^|$(A1_TREE)/|' > $$@

# Synthesis of the A1 RTL: the reference of the change and of sign-off's
# equivalence check
$(A1_DIR)/$(1)/synth.stamp: $(A1_DIR)/$(1)/rtl.f $$(A1_SYNTH_VIEWS_$(1)) FORCE
	@$(content_stamp) $$@ $(A1_DIR)/$(1)/rtl.f $$$$(cat $(A1_DIR)/$(1)/rtl.f) $(SDC_$(1)) tools/synth.tcl $$(A1_SYNTH_VIEWS_$(1))

$(A1_DIR)/$(1)/1_synth.v: $(A1_DIR)/$(1)/synth.stamp
	@mkdir -p $(A1_DIR)/$(1)/logs
	$$(call run_synth,$(1),$(A1_DIR)/$(1)/rtl.f,$(SDC_$(1)),$(A1_DIR)/$(1),$(A1_BLOCKS_$(1)),$(A1_DIR)/$(1)/logs/1_synth.log)

# The change, from the final A0 database
$(A1_DIR)/$(1)/7_1_eco.stamp: $(A1_DIR)/$(1)/1_synth.v $(A1_FLOW) $$(A1_LEVEL_INPUTS_$(1)) FORCE
	@$(content_stamp) $$@ $(A1_START_$(1))/6_final.odb $(A1_START_$(1))/6_final.spef $(A1_DIR)/$(1)/1_synth.v \
	    $(A1_FLOW) $$(A1_LEVEL_INPUTS_$(1))

$(A1_DIR)/$(1)/7_1_eco.odb: $(A1_DIR)/$(1)/7_1_eco.stamp
	@mkdir -p $(A1_DIR)/$(1)/logs
	@echo "$(1): 7_1_eco"
	LEVEL=$(1) RESULTS_DIR=$(A1_DIR)/$(1) SDC_FILE=$(SDC_$(1)) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	ECO_START=$(A1_START_$(1))/6_final.odb ECO_REFERENCE=$(A1_DIR)/$(1)/1_synth.v PYTHON=$(PYTHON) \
	$$(call run_pnr,flow/7_1_eco.tcl,$(A1_DIR)/$(1)/logs/7_1_eco.log) || \
	    { tail -20 $(A1_DIR)/$(1)/logs/7_1_eco.log; exit 1; }

$(A1_DIR)/$(1)/7_1_eco.def $(A1_DIR)/$(1)/7_1_eco.v $(A1_DIR)/$(1)/7_1_eco.spef: $(A1_DIR)/$(1)/7_1_eco.odb
	@test -f $$@

$(A1_DIR)/$(1)/7_1_eco.gds: $(A1_DIR)/$(1)/7_1_eco.odb $(A1_DIR)/$(1)/7_1_eco.def flow/merge_gds.py $$(A1_GDS_BLOCKS_$(1))
	$(KLAYOUT_PYTHON) flow/merge_gds.py --def $(A1_DIR)/$(1)/7_1_eco.def --out $$@ --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $$(foreach lef,$(GDS_LEFS) $$(A1_GDS_BLOCK_LEFS_$(1)),--lef $$(lef)) $$(foreach gds,$(GDS_CELLS),--gds $$(gds)) \
	    $$(foreach gds,$$(A1_GDS_BLOCKS_$(1)),--block $$(gds)) \
	    $$(foreach master,$(GDS_ABSTRACTS),--abstract $$(master)) > $(A1_DIR)/$(1)/logs/7_1_eco_gds.log 2>&1 || \
	    { tail -20 $(A1_DIR)/$(1)/logs/7_1_eco_gds.log; exit 1; }

# Equivalence of the A1 netlist with the A1 RTL
a1-equiv-$(1): $(A1_DIR)/$(1)/7_1_eco.v $(A1_DIR)/$(1)/rtl.f
	$$(call run_equiv_level,$(1),$(A1_DIR)/$(1)/rtl.f,$(A1_DIR)/$(1)/7_1_eco.v,$(A1_DIR)/$(1)/equiv,$(EQUIV_BLOCKS_$(1)))

# The A0 netlist against the A1 RTL must be proven different: the checker's
# status 1. A status of 0 means the change is not in the RTL, and any other
# an error or no answer, which count as failures here too.
a1-equiv-a0-$(1): $(A1_DIR)/$(1)/rtl.f
	@status=0; $$(call run_equiv_level,$(1),$(A1_DIR)/$(1)/rtl.f,$(A1_START_$(1))/6_final.v,$(A1_DIR)/$(1)/equiv_a0,$(EQUIV_BLOCKS_$(1))) || status=$$$$?; \
	if [ $$$$status -ne 1 ]; then echo "a1-equiv-a0-$(1): status $$$$status, not a proven difference"; exit 1; fi; \
	echo "a1-equiv-a0-$(1): the A0 netlist differs from the A1 RTL, as it must"

# Frozen base layers, equivalence, RTL and slack of the A1 layout, and the
# whole run. Both run from the project's root with the A1 description, whose
# sources are the A1 tree's.
a1-signoff-$(1): $(A1_DIR)/$(1)/7_1_eco.gds $(A1_DESIGNS)/$(1).root.json
	signoff run signoff/$(1)-a1.toml --only frozen,equiv,rtl,slack -j $(THREADS) --out $(BUILD)/signoff/a1.$(1).eco

signoff-$(1)-a1: $(A1_DIR)/$(1)/7_1_eco.gds $(A1_DESIGNS)/$(1).root.json
	$$(call run_signoff,signoff/$(1)-a1.toml,$(1)-a1)
endef

A1_GDS_BLOCKS_fhc_slice     :=
A1_GDS_BLOCK_LEFS_fhc_slice :=
A1_GDS_BLOCKS_fhc_top       := $(A1_DIR)/fhc_slice/7_1_eco.gds
A1_GDS_BLOCK_LEFS_fhc_top   := $(A1_SLICE_VIEWS)/fhc_slice.lef

$(eval $(call a1_level,fhc_slice))
$(eval $(call a1_level,fhc_top))

# ----------------------------------------------------------------------------
# Slice views of A1, one corner a session
# ----------------------------------------------------------------------------
define a1_view_corner
$(A1_SLICE_VIEWS)/fhc_slice_$(2).lib: $(A1_DIR)/fhc_slice/7_1_eco.odb $(A1_DIR)/fhc_slice/7_1_eco.spef flow/block_views.tcl \
                                      $(FLOW_COMMON) $(FLOW_CLOCKED)
	@mkdir -p $(A1_DIR)/fhc_slice/logs
	@echo "fhc_slice: A1 $(2) view"
	LEVEL=fhc_slice RESULTS_DIR=$(A1_DIR)/fhc_slice SDC_FILE=$(SDC_fhc_slice) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	VIEW_STAGE=7_1_eco VIEWS_DIR=$(A1_SLICE_VIEWS) VIEW_CORNER=$(1) VIEW_SPEF=$(A1_DIR)/fhc_slice/7_1_eco.spef \
	$$(call run_pnr,flow/block_views.tcl,$(A1_DIR)/fhc_slice/logs/views_final_$(2).log) || \
	    { tail -20 $(A1_DIR)/fhc_slice/logs/views_final_$(2).log; exit 1; }
endef

$(eval $(call a1_view_corner,SS,slow))
$(eval $(call a1_view_corner,TT,typical))
$(eval $(call a1_view_corner,FF,fast))

$(A1_SLICE_VIEWS)/fhc_slice.lef: $(A1_SLICE_VIEWS)/fhc_slice_slow.lib $(A1_SLICE_VIEWS)/fhc_slice_typical.lib \
                                 $(A1_SLICE_VIEWS)/fhc_slice_fast.lib

fhc_slice-a1: $(A1_DIR)/fhc_slice/7_1_eco.gds $(A1_SLICE_VIEWS)/fhc_slice.lef $(A1_SLICE_VIEWS)/fhc_slice_slow.lib \
              $(A1_SLICE_VIEWS)/fhc_slice_typical.lib $(A1_SLICE_VIEWS)/fhc_slice_fast.lib

fhc_top-a1: $(A1_DIR)/fhc_top/7_1_eco.gds

# ----------------------------------------------------------------------------
# Bad case of the cone comparison
# ----------------------------------------------------------------------------
# The slice's patch with its NAND3 made a NOR3 computes another threshold,
# so no rewire point may be found.
a1-eco-case: $(A1_DIR)/fhc_slice/7_1_eco.odb
	sed 's/NAND3x1_ASAP7_75t_R/NOR3x1_ASAP7_75t_R/' $(A1_DIR)/fhc_slice/eco/patch.txt > $(A1_DIR)/fhc_slice/eco/bad_patch.txt
	! $(PYTHON) flow/eco_cones.py --netlist $(A1_DIR)/fhc_slice/eco/start.v --reference $(A1_DIR)/fhc_slice/1_synth.v \
	    $(foreach lib,$(A1_CASE_LIBS),--liberty $(lib)) --hold scan_en=0 --hold test_mode=0 --ignore scan_out \
	    --patch $(A1_DIR)/fhc_slice/eco/bad_patch.txt --plan $(A1_DIR)/fhc_slice/eco/bad_plan.txt \
	    > $(A1_DIR)/fhc_slice/eco/bad_case.log 2>&1
	@cat $(A1_DIR)/fhc_slice/eco/bad_case.log
	grep -q "differing endpoints have no rewire point" $(A1_DIR)/fhc_slice/eco/bad_case.log

A1_CASE_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,\
                  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
                $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

a1-checks: a1-eco-case a1-equiv-fhc_slice a1-equiv-a0-fhc_slice a1-equiv-fhc_top a1-gate-fhc_top

# ----------------------------------------------------------------------------
# The project's own checks on A1
# ----------------------------------------------------------------------------
# Reset X check, scan trace and shift on the A1 netlists (the RTL half with
# the two changed A1 files), flat timing over both A1 sign-off runs, and the
# floorplan check of the A1 layouts. The clock tree is frozen, so the
# slice's tree report is not made again.
A1_OWN_ARGS = NETLIST_fhc_slice=$(A1_DIR)/fhc_slice/7_1_eco.v NETLIST_fhc_top=$(A1_DIR)/fhc_top/7_1_eco.v \
              CHECKS_fhc_slice=$(A1_DIR)/fhc_slice/checks CHECKS_fhc_top=$(A1_DIR)/fhc_top/checks \
              SIGNOFF_OUT_fhc_slice=$(BUILD)/signoff/fhc_slice-a1 SIGNOFF_OUT_fhc_top=$(BUILD)/signoff/fhc_top-a1 \
              RTL_REPLACE="$(A1_TREE)/rtl/slice/fhc_slice.sv $(A1_TREE)/rtl/top/fhc_permission_cache.sv"

.PHONY: a1-own-checks
a1-own-checks: $(A1_DIR)/fhc_slice/7_1_eco.def $(A1_DIR)/fhc_top/7_1_eco.def
	@failed=0; \
	for check in fhc_slice-reset_xcheck fhc_slice-scan_shift fhc_top-reset_xcheck fhc_top-scan_shift fhc_top-flat_timing; do \
	    $(MAKE) --no-print-directory $$check $(A1_OWN_ARGS) || failed=1; \
	done; \
	$(PYTHON) scripts/check_floorplan.py --level fhc_slice --def $(A1_DIR)/fhc_slice/7_1_eco.def --platform $(PLATFORM_DIR) \
	    --report $(A1_DIR)/fhc_slice/reports/7_1_check_floorplan.rpt || failed=1; \
	$(PYTHON) scripts/check_floorplan.py --level fhc_top --def $(A1_DIR)/fhc_top/7_1_eco.def --platform $(PLATFORM_DIR) \
	    --lef $(A1_SLICE_VIEWS)/fhc_slice.lef --block-scan $(BUILD)/fhc_slice/reports/3_2_scan_chains.rpt \
	    --report $(A1_DIR)/fhc_top/reports/7_1_check_floorplan.rpt || failed=1; \
	exit $$failed

# ----------------------------------------------------------------------------
# A1 case on the final netlists of the top
# ----------------------------------------------------------------------------
# The equivalence checker gives no answer on the top's A0 netlist against
# the A1 RTL, so the difference is shown by simulation: the top bench's A1
# squash case runs on the gate netlists of both revisions (each with its own
# slice netlist), and must fail on A0 with the gid-0 answers and pass on A1.
A1_GATE       := $(A1_DIR)/gate
A1_GATE_CASE  := +test=permission +seed=3 +a1
A1_GATE_SAYS  := A1 squash: [0-9]* requests, [1-9][0-9]* answered wrong
A1_GATE_BENCH := rtl/common/fhc_pkg.sv tb/models/fhc_fault_pkg.sv $(A1_TREE)/tb/top/fhc_top_tb_pkg.sv $(MEMORY_MODELS) \
                 tb/models/ICGx1_ASAP7_75t_R.sv $(GATE_MODELS)

define a1_gate_list
	@mkdir -p $(A1_GATE)
	@sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(2) > $(A1_GATE)/$(1)_slice.v
	@sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(3) > $(A1_GATE)/$(1)_top.v
	@printf '%s\n' $(A1_GATE_BENCH) $(A1_GATE)/$(1)_slice.v $(A1_GATE)/$(1)_top.v +incdir+$(A1_TREE)/tb/top \
	    $(A1_TREE)/tb/top/fhc_top_tb.sv > $(A1_GATE)/$(1).f
endef

.PHONY: a1-gate-fhc_top
a1-gate-fhc_top: $(A1_TREE)/.applied $(A1_DIR)/fhc_top/7_1_eco.v $(A1_DIR)/fhc_slice/7_1_eco.v
	$(call a1_gate_list,a0,$(A1_START_fhc_slice)/6_final.v,$(A1_START_fhc_top)/6_final.v)
	$(call a1_gate_list,a1,$(A1_DIR)/fhc_slice/7_1_eco.v,$(A1_DIR)/fhc_top/7_1_eco.v)
	@if $(call run_check_gate_sim,$(A1_GATE)/a0.f,fhc_top_tb,$(A1_GATE)/a0_permission.log,$(A1_GATE_CASE)); then \
	    echo "a1-gate-fhc_top: the A1 case passed on the A0 netlists"; exit 1; fi
	@grep -q "^BENCH FAIL" $(A1_GATE)/a0_permission.log && grep -q "$(A1_GATE_SAYS)" $(A1_GATE)/a0_permission.log || \
	    { echo "a1-gate-fhc_top: the A0 run failed without the A1 squash error"; exit 1; }
	@$(call run_check_gate_sim,$(A1_GATE)/a1.f,fhc_top_tb,$(A1_GATE)/a1_permission.log,$(A1_GATE_CASE)) || \
	    { echo "a1-gate-fhc_top: the A1 case failed on the A1 netlists"; exit 1; }
	@grep -h "A1 squash" $(A1_GATE)/a0_permission.log $(A1_GATE)/a1_permission.log
	@echo "a1-gate-fhc_top: the A0 netlists differ from A1 in the A1 case, and the A1 netlists pass it"
