# ============================================================================
# picture.tcl
# Layout picture of a placed or routed DEF
# ============================================================================

source [file join [file dirname [info script]] platform.tcl]
source $flow_dir/$level.tcl

read_physical_libraries
read_def $::env(DEF_FILE)

# Cells and macros, and with PICTURE_CLOCK set the clock tree's wires
set clock [expr {[info exists ::env(PICTURE_CLOCK)] && $::env(PICTURE_CLOCK)}]
set hidden {}
if {!$clock} {
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        lappend hidden -display_option [list Layers/$layer false]
    }
}
foreach kind {Signal Power Ground} {
    lappend hidden -display_option [list Nets/$kind false]
}
if {!$clock} {
    lappend hidden -display_option [list Nets/Clock false]
}
save_image -resolution $picture_resolution {*}$hidden $::env(PNG_FILE)
