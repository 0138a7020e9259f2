# ============================================================================
# 5_2_route.tcl
# Detailed route and antenna check
# ============================================================================

source [file join [file dirname [info script]] platform.tcl]
source $flow_dir/$level.tcl
source $flow_dir/clocked.tcl
load_clocked_stage 5_1_global_route global_routing

# Detailed routing starts only where setup is nearly met on the global routes.
set start_slack [sta::worst_slack -max -scene slow]
if {$start_slack < $route_start_slack} {
    error [format "setup WNS %.1f ps at global route, below %.1f ps" $start_slack $route_start_slack]
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -output_drc            $reports_dir/5_2_route_drc.rpt \
    -bottom_routing_layer  $bottom_layer \
    -top_routing_layer     $top_layer \
    -droute_end_iter       $route_iterations \
    -verbose               1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
set antennas [check_antennas -report_file $reports_dir/5_2_antennas.rpt]
puts "5_2_route antennas: $antennas nets"

save_stage 5_2_route
