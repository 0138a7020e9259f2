# ============================================================================
# 5_1_global_route.tcl
# Global route, repair on its wires and antenna check
# ============================================================================

source [file join [file dirname [info script]] platform.tcl]
source $flow_dir/$level.tcl
source $flow_dir/clocked.tcl
load_clocked_stage 4_2_repair placement

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# Without -allow_congestion the stage stops here on any overflow.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
tee -file $reports_dir/5_1_congestion.rpt \
    [list global_route -verbose -congestion_report_file $reports_dir/5_1_congestion_cells.rpt]

read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_wires global_routing
report_corners 5_1_before

# ----------------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------------
# Limits first, the held nets' included, then the timing repairs with the
# held trees kept as they are. A second setup pass runs on the routes that
# the first left. Hold is repaired here where the level asks for it; the
# routed layout's hold is repaired on extracted wires in the stage after
# detailed routing.
if {$route_area_per_period ne ""} {
    set_opt_config -area_per_period $route_area_per_period
}
global_route -start_incremental
repair_held_nets $held_ports
keep_held_trees $held_ports 1
repair_timing -setup -setup_margin $route_setup_margin
if {$global_route_hold_repair} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
}
keep_held_trees $held_ports 0
detailed_placement
global_route -end_incremental

estimate_wires global_routing
report_corners 5_1_first_pass
global_route -start_incremental
keep_held_trees $held_ports 1
repair_timing -setup -setup_margin $route_setup_margin
keep_held_trees $held_ports 0
detailed_placement
global_route -end_incremental

estimate_wires global_routing
report_corners 5_1_global_route
report_clock_tree 5_1_global_route
check_placement -verbose
check_antennas -report_file $reports_dir/5_1_antennas.rpt
report_cell_usage -verbose > $reports_dir/5_1_cell_usage.rpt
check_design

save_stage 5_1_global_route
