# ============================================================================
# picture.tcl
# Layout picture of a placed DEF
# ============================================================================

source [file join [file dirname [info script]] platform.tcl]
source $flow_dir/$level.tcl

read_physical_libraries
read_def $::env(DEF_FILE)

# Cells and macros only
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    lappend hidden -display_option [list Layers/$layer false]
}
foreach kind {Signal Clock Power Ground} {
    lappend hidden -display_option [list Nets/$kind false]
}
save_image -resolution $picture_resolution {*}$hidden $::env(PNG_FILE)
