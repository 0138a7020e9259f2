# ============================================================================
# 5_4_fill.tcl
# Filler cells in the gaps of the rows
# ============================================================================

source [file join [file dirname [info script]] platform.tcl]
source $flow_dir/$level.tcl
load_stage 5_3_hold

# Filler cells only: decaps placed after routing can break spacing to wires.
# Each threshold has its own, since a gap takes the implant of its row.
filler_placement $fill_cells
source $flow_dir/supplies.tcl
check_placement -verbose

save_stage 5_4_fill
