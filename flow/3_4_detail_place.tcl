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

# ----------------------------------------------------------------------------
# Parted spare clusters
# ----------------------------------------------------------------------------
# Legalization can part a spare cluster that global placement left over a
# macro to both sides of it, and its inputs then hang on a long tie net. The
# spares out of reach of their cluster's tie cells get a tie cell of their
# own amid them, legalized with every other cell held where it stands.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu [expr {$spare_reach - 2.0}]]
proc box_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set new_ties {}
foreach tie [$block getInsts] {
    if {![regexp {^spare_(\d+)_tie$} [$tie getName] -> cluster]} { continue }
    set ties [list $tie]
    set far {}
    foreach inst [$block getInsts] {
        if {![regexp "^spare_${cluster}_\\d+\$" [$inst getName]]} { continue }
        lassign [box_center $inst] x y
        lassign [box_center $tie] tx ty
        if {hypot($x - $tx, $y - $ty) > $reach} { lappend far $inst }
    }
    set part 1
    while {[llength $far] > 0} {
        lassign [box_center [lindex $far 0]] fx fy
        set group {}
        set rest {}
        foreach inst $far {
            lassign [box_center $inst] x y
            if {hypot($x - $fx, $y - $fy) <= $reach} { lappend group $inst } else { lappend rest $inst }
        }
        set sum_x 0
        set sum_y 0
        foreach inst $group {
            lassign [box_center $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
        set name "spare_${cluster}_tie_$part"
        set new_tie [odb::dbInst_create $block [$tie getMaster] $name]
        set new_net [odb::dbNet_create $block "spare_${cluster}_low_$part"]
        [$new_tie findITerm L] connect $new_net
        set old_net [[$tie findITerm L] getNet]
        $old_net setDoNotTouch 0
        foreach inst $group {
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] eq $old_net} {
                    $iterm disconnect
                    $iterm connect $new_net
                }
            }
            $inst setDoNotTouch $kept
        }
        $old_net setDoNotTouch 1
        $new_tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $new_tie setPlacementStatus PLACED
        lappend new_ties $new_tie
        puts "spares: [llength $group] spares of cluster $cluster out of reach of its tie cell get $name"
        set far $rest
        incr part
    }
}
if {[llength $new_ties] > 0} {
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_ties $inst] < 0} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    foreach new_tie $new_ties {
        set_dont_touch [get_cells [$new_tie getName]]
        set_dont_touch [get_nets [[[$new_tie findITerm L] getNet] getName]]
    }
    source $flow_dir/supplies.tcl
}
puts "spares: [llength $new_ties] tie cells added for parted clusters"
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
