# ============================================================================
# 3_4_detail_place.tcl
# Repair, legalization, checks and hand-off files of the placement
# ============================================================================

source [file join [file dirname [info script]] platform.tcl]
source $flow_dir/$level.tcl
load_stage 3_3_spares

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

report_setup 3_4_detail_place
report_cell_usage -verbose > $reports_dir/3_4_cell_usage.rpt
report_ir_drop 3_4_detail_place
check_design

save_stage 3_4_detail_place
write_def $results_dir/3_4_detail_place.def
write_verilog $results_dir/3_4_detail_place.v

# ----------------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------------
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
tee -file $reports_dir/3_4_congestion.rpt \
    [list global_route -allow_congestion -verbose -congestion_report_file $reports_dir/3_4_congestion_cells.rpt]
