# ============================================================================
# 4_2_repair.tcl
# Setup and hold repair behind the clock tree
# ============================================================================

source [file join [file dirname [info script]] platform.tcl]
source $flow_dir/$level.tcl
source $flow_dir/clocked.tcl
load_clocked_stage 4_1_cts placement

report_corners 4_2_before

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
repair_held_nets $held_ports 1
estimate_wires placement
keep_held_trees $held_ports 1

# ----------------------------------------------------------------------------
# Setup at SS
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $cts_setup_margin

# ----------------------------------------------------------------------------
# Hold at FF
# ----------------------------------------------------------------------------
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
keep_held_trees $held_ports 0

# ----------------------------------------------------------------------------
# Legalization and reports
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_wires placement

report_corners 4_2_repair
report_clock_tree 4_2_repair
report_cell_usage -verbose > $reports_dir/4_2_cell_usage.rpt
check_design

save_stage 4_2_repair
