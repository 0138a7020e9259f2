# ============================================================================
# stages.mk
# Placement stages of the slice and the top
# ============================================================================

BUILD        ?= build
THREADS      ?= 4
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
PYTHON       ?= python3
OPENROAD     ?= openroad
CONVERT      ?= convert

SDC_fhc_slice ?= constraints/fhc_slice.func.sdc
SDC_fhc_top   ?= constraints/fhc_top.func.sdc
SHIFT_SDC_fhc_slice ?= constraints/fhc_slice.shift.sdc
SHIFT_SDC_fhc_top   ?= constraints/fhc_top.shift.sdc

FLOW_COMMON := flow/platform.tcl flow/checks.tcl flow/supplies.tcl $(LAYOUT_OPTIONS)

# A stage reruns when the content of its inputs changes, never on a new date
# alone: its database depends on a stamp that is rewritten only then.
content_stamp ?= scripts/content_stamp.sh

# ----------------------------------------------------------------------------
# Stage rule: $(1) level, $(2) stage, $(3) input of the stage
# ----------------------------------------------------------------------------
define place_stage
$(BUILD)/$(1)/$(2).stamp: $(3) flow/$(2).tcl $(FLOW_COMMON) $$(LEVEL_INPUTS_$(1)) FORCE
	@$(content_stamp) $$@ $(3) flow/$(2).tcl $(FLOW_COMMON) $$(LEVEL_INPUTS_$(1))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): $(2)"
	LEVEL=$(1) RESULTS_DIR=$(BUILD)/$(1) SDC_FILE=$$(SDC_$(1)) THREADS=$(THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_HOOK=$$(LAYOUT_HOOK_$(1)) \
	$$(call run_pnr,flow/$(2).tcl,$(BUILD)/$(1)/logs/$(2).log) || \
	    { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
endef

# Inputs that every stage of a level reads besides its own database
LEVEL_INPUTS_fhc_slice = flow/fhc_slice.tcl flow/fhc_slice_floorplan.tcl $(SDC_fhc_slice) \
                         rtl/common/fhc_pkg.sv
LEVEL_INPUTS_fhc_top   = flow/fhc_top.tcl flow/fhc_top_floorplan.tcl $(SDC_fhc_top) $(LAYOUT_HOOK_fhc_top) \
                         rtl/common/fhc_pkg.sv \
                         $(BUILD)/fhc_slice/views_final/fhc_slice.lef $(BUILD)/fhc_slice/views_final/fhc_slice_slow.lib \
                         $(BUILD)/fhc_slice/views_final/fhc_slice_fast.lib

# Widths of the document pictures in pixels
DOC_WIDTH_fhc_slice := 600
DOC_WIDTH_fhc_top   := 1400

CHECK_ARGS_fhc_top := --lef $(BUILD)/fhc_slice/views_final/fhc_slice.lef \
                      --block-scan $(BUILD)/fhc_slice/reports/3_2_scan_chains.rpt

define place_level
$(call place_stage,$(1),2_1_floorplan,$(BUILD)/$(1)/1_synth.v)
$(call place_stage,$(1),2_2_scan_replace,$(BUILD)/$(1)/2_1_floorplan.odb)
$(call place_stage,$(1),2_3_power_grid,$(BUILD)/$(1)/2_2_scan_replace.odb)
$(call place_stage,$(1),3_1_global_place,$(BUILD)/$(1)/2_3_power_grid.odb)
$(call place_stage,$(1),3_2_scan_chains,$(BUILD)/$(1)/3_1_global_place.odb)
$(call place_stage,$(1),3_3_spares,$(BUILD)/$(1)/3_2_scan_chains.odb)
$(call place_stage,$(1),3_4_detail_place,$(BUILD)/$(1)/3_3_spares.odb)

$(BUILD)/$(1)/3_3_spares.def $(BUILD)/$(1)/3_3_spares.v: $(BUILD)/$(1)/3_3_spares.odb
$(BUILD)/$(1)/3_4_detail_place.def: $(BUILD)/$(1)/3_4_detail_place.odb

$(BUILD)/$(1)/$(1)_placed.png: $(BUILD)/$(1)/3_4_detail_place.def flow/picture.tcl
	LEVEL=$(1) RESULTS_DIR=$(BUILD)/$(1) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	DEF_FILE=$$< PNG_FILE=$$@ QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit -no_splash flow/picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1

# Reduced palette copy for the documents
doc/images/$(1)_placed.png: $(BUILD)/$(1)/$(1)_placed.png
	@mkdir -p doc/images
	$(CONVERT) $$< -resize $$(DOC_WIDTH_$(1))x -colors 64 PNG8:$$@

.PHONY: $(1)-floorplan $(1)-global_place $(1)-place
$(1)-floorplan: $(BUILD)/$(1)/2_3_power_grid.odb
$(1)-global_place: $(BUILD)/$(1)/3_3_spares.odb $(BUILD)/$(1)/3_3_spares.v
	$(PYTHON) scripts/check_floorplan.py --level $(1) --def $(BUILD)/$(1)/3_3_spares.def \
	    --platform $(PLATFORM_DIR) $$(CHECK_ARGS_$(1)) --report $(BUILD)/$(1)/reports/3_3_check_floorplan.rpt
$(1)-place: $(BUILD)/$(1)/3_4_detail_place.odb $(BUILD)/$(1)/$(1)_placed.png
	$(PYTHON) scripts/check_floorplan.py --level $(1) --def $(BUILD)/$(1)/3_4_detail_place.def \
	    --platform $(PLATFORM_DIR) $$(CHECK_ARGS_$(1)) --report $(BUILD)/$(1)/reports/3_4_check_floorplan.rpt
endef

$(eval $(call place_level,fhc_slice))
$(eval $(call place_level,fhc_top))

# ----------------------------------------------------------------------------
# Clock tree, routing and final stages
# ----------------------------------------------------------------------------
FLOW_CLOCKED := flow/clocked.tcl

# The SRAMs ship no GDS, so their LEF view stands in the merged layout.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_LEFS       := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
                  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram_256x128.lef)
GDS_CELLS      := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds \
                  asap7sc7p5t_28_SL_220121a.gds)
GDS_ABSTRACTS  := fakeram_256x64 fakeram_256x128

define route_level
$(call place_stage,$(1),4_1_cts,$(BUILD)/$(1)/3_4_detail_place.odb $(FLOW_CLOCKED))
$(call place_stage,$(1),4_2_repair,$(BUILD)/$(1)/4_1_cts.odb $(FLOW_CLOCKED))
$(call place_stage,$(1),5_1_global_route,$(BUILD)/$(1)/4_2_repair.odb $(FLOW_CLOCKED))
$(call place_stage,$(1),5_2_route,$(BUILD)/$(1)/5_1_global_route.odb $(FLOW_CLOCKED))
$(call place_stage,$(1),5_3_hold,$(BUILD)/$(1)/5_2_route.odb $(FLOW_CLOCKED))
$(call place_stage,$(1),5_4_fill,$(BUILD)/$(1)/5_3_hold.odb)

$(BUILD)/$(1)/6_final.stamp: $(BUILD)/$(1)/5_4_fill.odb flow/6_1_final.tcl $(FLOW_CLOCKED) $(FLOW_COMMON) $$(LEVEL_INPUTS_$(1)) $$(SHIFT_SDC_$(1)) FORCE
	@$(content_stamp) $$@ $(BUILD)/$(1)/5_4_fill.odb flow/6_1_final.tcl $(FLOW_CLOCKED) $(FLOW_COMMON) $$(LEVEL_INPUTS_$(1)) $$(SHIFT_SDC_$(1))

$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/6_final.stamp
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): 6_1_final"
	LEVEL=$(1) RESULTS_DIR=$(BUILD)/$(1) SDC_FILE=$$(SDC_$(1)) SHIFT_SDC_FILE=$$(SHIFT_SDC_$(1)) THREADS=$(THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	$$(call run_pnr,flow/6_1_final.tcl,$(BUILD)/$(1)/logs/6_1_final.log) || \
	    { tail -20 $(BUILD)/$(1)/logs/6_1_final.log; exit 1; }

$(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.spef: $(BUILD)/$(1)/6_final.odb
	@test -f $$@

# The final stage writes the database and the DEF together; the GDS follows
# the database, so that it is merged again after every final stage.
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.def flow/merge_gds.py $$(GDS_BLOCKS_$(1))
	$(KLAYOUT_PYTHON) flow/merge_gds.py --def $(BUILD)/$(1)/6_final.def --out $$@ --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $$(foreach lef,$(GDS_LEFS) $$(GDS_BLOCK_LEFS_$(1)),--lef $$(lef)) $$(foreach gds,$(GDS_CELLS),--gds $$(gds)) \
	    $$(foreach gds,$$(GDS_BLOCKS_$(1)),--block $$(gds)) \
	    $$(foreach master,$(GDS_ABSTRACTS),--abstract $$(master)) > $(BUILD)/$(1)/logs/6_final_gds.log 2>&1 || \
	    { tail -20 $(BUILD)/$(1)/logs/6_final_gds.log; exit 1; }

$(BUILD)/$(1)/$(1)_final.png: $(BUILD)/$(1)/6_final.def flow/picture.tcl
	LEVEL=$(1) RESULTS_DIR=$(BUILD)/$(1) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	DEF_FILE=$$< PNG_FILE=$$@ PICTURE_CLOCK=1 QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit -no_splash flow/picture.tcl > $(BUILD)/$(1)/logs/picture_final.log 2>&1

doc/images/$(1)_final.png: $(BUILD)/$(1)/$(1)_final.png
	@mkdir -p doc/images
	$(CONVERT) $$< -resize $$(DOC_WIDTH_$(1))x -colors 64 PNG8:$$@

# Outline, spares, chains and SLVT share of the final layout
.PHONY: $(1)-layout_checks
$(1)-layout_checks: $(BUILD)/$(1)/6_final.def
	$(PYTHON) scripts/check_floorplan.py --level $(1) --def $(BUILD)/$(1)/6_final.def \
	    --platform $(PLATFORM_DIR) $$(CHECK_ARGS_$(1)) --report $(BUILD)/$(1)/reports/6_final_check_floorplan.rpt
	$(PYTHON) scripts/vt_share.py $(BUILD)/$(1)/6_final.def

.PHONY: $(1)-cts $(1)-global_route $(1)-route $(1)-final
$(1)-cts: $(BUILD)/$(1)/4_2_repair.odb
$(1)-global_route: $(BUILD)/$(1)/5_1_global_route.odb
$(1)-route: $(BUILD)/$(1)/5_4_fill.odb
endef

# The top's layout holds the routed slice's GDS in each slice instance.
GDS_BLOCKS_fhc_top     := $(BUILD)/fhc_slice/6_final.gds
GDS_BLOCK_LEFS_fhc_top := $(BUILD)/fhc_slice/views_final/fhc_slice.lef

$(eval $(call route_level,fhc_slice))
$(eval $(call route_level,fhc_top))

fhc_top-final: $(BUILD)/fhc_top/6_final.gds

# ----------------------------------------------------------------------------
# Partition views: $(1) level, $(2) stage, $(3) folder
# ----------------------------------------------------------------------------
define block_view_corner
$(BUILD)/$(1)/$(3)/$(1)_$(5).lib: $(BUILD)/$(1)/$(2).odb flow/block_views.tcl $(FLOW_COMMON) $$(LEVEL_INPUTS_$(1))
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): $(5) view from $(2)"
	LEVEL=$(1) RESULTS_DIR=$(BUILD)/$(1) SDC_FILE=$$(SDC_$(1)) THREADS=$(THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) VIEW_STAGE=$(2) VIEWS_DIR=$(BUILD)/$(1)/$(3) VIEW_CORNER=$(4) $$(VIEW_ENV_$(3)) \
	$$(call run_pnr,flow/block_views.tcl,$(BUILD)/$(1)/logs/$(3)_$(5).log) || \
	    { tail -20 $(BUILD)/$(1)/logs/$(3)_$(5).log; exit 1; }
endef

define block_views
$(call block_view_corner,$(1),$(2),$(3),SS,slow)
$(call block_view_corner,$(1),$(2),$(3),TT,typical)
$(call block_view_corner,$(1),$(2),$(3),FF,fast)

$(BUILD)/$(1)/$(3)/$(1).lef: $(BUILD)/$(1)/$(3)/$(1)_slow.lib $(BUILD)/$(1)/$(3)/$(1)_typical.lib $(BUILD)/$(1)/$(3)/$(1)_fast.lib
endef

# The top reads the slice as a block, abstracted after the slice's detailed
# placement. The early views, from global placement, let the top's
# constraints be judged before that.
$(eval $(call block_views,fhc_slice,3_4_detail_place,views))
$(eval $(call block_views,fhc_slice,3_3_spares,views_early))

# Final views of the slice, timed on the extracted wires
VIEW_ENV_views_final := VIEW_SPEF=$(BUILD)/fhc_slice/6_final.spef
$(BUILD)/fhc_slice/views_final/fhc_slice_slow.lib $(BUILD)/fhc_slice/views_final/fhc_slice_typical.lib \
$(BUILD)/fhc_slice/views_final/fhc_slice_fast.lib: $(BUILD)/fhc_slice/6_final.spef
$(eval $(call block_views,fhc_slice,6_final,views_final))

fhc_slice-final: $(BUILD)/fhc_slice/6_final.gds $(BUILD)/fhc_slice/views_final/fhc_slice.lef \
                 $(BUILD)/fhc_slice/views_final/fhc_slice_slow.lib $(BUILD)/fhc_slice/views_final/fhc_slice_typical.lib \
                 $(BUILD)/fhc_slice/views_final/fhc_slice_fast.lib

# Hand-off set of the slice, for the top and for integration: abstract LEF,
# Liberty at each corner (each written in a session of its own from the
# constraints without set_driving_cell), netlist, parasitics, constraints and
# GDS, with a list of their checksums.
HANDOFF_fhc_slice := $(BUILD)/fhc_slice/handoff
.PHONY: fhc_slice-handoff
fhc_slice-handoff: fhc_slice-final
	@rm -rf $(HANDOFF_fhc_slice) && mkdir -p $(HANDOFF_fhc_slice)
	cp $(BUILD)/fhc_slice/views_final/fhc_slice.lef $(BUILD)/fhc_slice/views_final/fhc_slice_*.lib \
	   $(BUILD)/fhc_slice/views_final/fhc_slice_views.sdc $(HANDOFF_fhc_slice)/
	cp $(BUILD)/fhc_slice/6_final.v $(HANDOFF_fhc_slice)/fhc_slice.v
	cp $(BUILD)/fhc_slice/6_final.spef $(HANDOFF_fhc_slice)/fhc_slice.spef
	cp $(BUILD)/fhc_slice/6_final.gds $(HANDOFF_fhc_slice)/fhc_slice.gds
	cp $(SDC_fhc_slice) $(SHIFT_SDC_fhc_slice) $(HANDOFF_fhc_slice)/
	cd $(HANDOFF_fhc_slice) && sha256sum $$(ls | grep -v SHA256SUMS) > SHA256SUMS

.PHONY: fhc_slice-views_early
fhc_slice-views_early: $(BUILD)/fhc_slice/views_early/fhc_slice.lef $(BUILD)/fhc_slice/views_early/fhc_slice_slow.lib \
                       $(BUILD)/fhc_slice/views_early/fhc_slice_typical.lib $(BUILD)/fhc_slice/views_early/fhc_slice_fast.lib

.PHONY: place doc_images check_floorplan_case FORCE
place: fhc_slice-place fhc_top-place
doc_images: doc/images/fhc_slice_placed.png doc/images/fhc_top_placed.png \
            doc/images/fhc_slice_final.png doc/images/fhc_top_final.png

# The check must reject its bad case, the chain of 255 flops, a spare
# cluster of two kinds, a spare 40 um from its tie cell and a spare on no
# tie cell among its faults.
check_floorplan_case:
	@mkdir -p $(BUILD)
	! $(PYTHON) scripts/check_floorplan.py --level fhc_slice --def tests/cases/check_floorplan_bad.def \
	    --platform $(PLATFORM_DIR) > $(BUILD)/check_floorplan_case.rpt
	@cat $(BUILD)/check_floorplan_case.rpt
	grep -q "^scan chains .*FAIL.*holds 255 flops" $(BUILD)/check_floorplan_case.rpt
	grep -q "^spare mix .*FAIL.*spare_0 lacks AOI/AO/XOR/inverter/scan flop" $(BUILD)/check_floorplan_case.rpt
	grep -q "^spare ties .*FAIL.*spare_0_0 reaches 40" $(BUILD)/check_floorplan_case.rpt
	grep -q "^spare ties .*FAIL.*spare_0_1 has no tie cell" $(BUILD)/check_floorplan_case.rpt

FORCE:
