# ============================================================================
# block_views.tcl
# Abstract LEF and one corner's timing view of a partition
# ============================================================================

source [file join [file dirname [info script]] platform.tcl]
source $flow_dir/$level.tcl

set stage     $::env(VIEW_STAGE)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# The driving cell of the inputs would be counted into every arc of the
# model, so the views are written from a copy of the constraints without it.
set source_sdc [open $sdc_file]
set view_sdc   $views_dir/${level}_views.sdc
set copy       [open $view_sdc w]
foreach line [split [read $source_sdc] "\n"] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $copy $line
    }
}
close $source_sdc
close $copy
set sdc_file $view_sdc

# Behind the tree the views are timed on extracted wires, with the port
# budgets taken from the tree.
if {[info exists ::env(VIEW_SPEF)]} {
    source $flow_dir/clocked.tcl
    set corner_libs [corner_libraries $corner]
    load_stage $stage
    set ::clock_tree_built 1
    read_spef $::env(VIEW_SPEF)
    read_constraints $sdc_file
    set_propagated_clock [all_clocks]
} else {
    load_stage $stage
    estimate_parasitics -placement
}

set view_name [dict get {SS slow TT typical FF fast} $corner]
if {$view_name eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
}
write_timing_model -library_name ${level}_$view_name $views_dir/${level}_$view_name.lib
