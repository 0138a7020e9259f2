# ============================================================================
# 3_1_global_place.tcl
# Timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] platform.tcl]
source $flow_dir/$level.tcl
load_stage 2_3_power_grid

global_placement -timing_driven -density $place_density
report_setup 3_1_global_place


save_stage 3_1_global_place
