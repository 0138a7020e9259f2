# ============================================================================
# 3_3_spares.tcl
# Spare cell clusters within reach of every logic cell
# ============================================================================

source [file join [file dirname [info script]] platform.tcl]
source $flow_dir/$level.tcl
load_stage 3_2_scan_chains

set block [ord::get_db_block]
set db    [ord::get_db]

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Logic cells
# ----------------------------------------------------------------------------
set logic {}
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master} { continue }
    lappend logic $inst
    set logic_area [expr {$logic_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Cluster sites
# ----------------------------------------------------------------------------
# One cluster at the centre of the logic in each square of the grid, then
# more where a cell is still out of reach. The placement reach is kept 2 um
# short of the target for the moves of legalization.
set reach  [ord::microns_to_dbu [expr {$spare_reach - 2.0}]]
set square [expr {int($reach * 1.2)}]

set members [dict create]
foreach inst $logic {
    lassign [center_of $inst] x y
    dict lappend members "[expr {$x / $square}],[expr {$y / $square}]" $inst
}

set clusters {}
foreach key [lsort -dictionary [dict keys $members]] {
    set cells [dict get $members $key]
    set sum_x 0
    set sum_y 0
    set wide 0
    foreach inst $cells {
        lassign [center_of $inst] x y
        incr sum_x $x
        incr sum_y $y
        foreach pattern $spare_wide_patterns {
            if {[string match $pattern [$inst getName]]} { incr wide; break }
        }
    }
    set n [llength $cells]
    lappend clusters [list [expr {$sum_x / $n}] [expr {$sum_y / $n}] [expr {$wide * 4 >= $n}]]
}

# Points to reach: every logic cell, and where spare_port_points is set
# every signal pin of the block and of its SRAMs, since the port and hold
# buffers that repair adds later stand there.
set points [lmap inst $logic { center_of $inst }]
if {$spare_port_points} {
    set core [$block getCoreArea]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} { continue }
        set box [$bterm getBBox]
        # Pulled onto the core, where a buffer can stand
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
        lappend points [list $x $y]
    }
    # SRAM pins, where hold repair puts its buffers
    foreach inst [$block getInsts] {
        if {![matches_any [[$inst getMaster] getName] $sram_masters]} { continue }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} { continue }
            set box [$iterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
}

proc out_of_reach {points clusters reach} {
    set far {}
    foreach point $points {
        lassign $point x y
        set near 0
        foreach cluster $clusters {
            lassign $cluster cx cy
            if {hypot($x - $cx, $y - $cy) <= $reach} { set near 1; break }
        }
        if {!$near} { lappend far $point }
    }
    return $far
}

while {[llength [set far [out_of_reach $points $clusters $reach]]] > 0} {
    lassign [lindex $far 0] x y
    lappend clusters [list $x $y 0]
}

# Global placement can leave logic over a macro before legalization, so a
# cluster's centre may fall on one. Legalization then parted such a cluster
# to both sides of a slice at the top, 127 um from its tie cell. A centre on
# a macro of the masters in spare_macro_keepout moves to the nearest place
# beside that macro, clear of it by the cluster's extent, that lies on no
# macro.
if {![info exists spare_macro_keepout]} { set spare_macro_keepout {} }
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [matches_any [[$inst getMaster] getName] $spare_macro_keepout]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set clear_x     [ord::microns_to_dbu 4.5]
set clear_below [ord::microns_to_dbu 5.0]
set clear_above [ord::microns_to_dbu 2.5]
set core_box    [$block getCoreArea]
proc on_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return $box }
    }
    return ""
}
proc off_macros {x y} {
    set box [on_macro $x $y]
    if {$box eq ""} { return [list $x $y] }
    lassign $box x0 y0 x1 y1
    set moves [list \
        [list [expr {$x - $x0 + $::clear_x}] [expr {$x0 - $::clear_x}] $y] \
        [list [expr {$x1 - $x + $::clear_x}] [expr {$x1 + $::clear_x}] $y] \
        [list [expr {$y - $y0 + $::clear_below}] $x [expr {$y0 - $::clear_below}]] \
        [list [expr {$y1 - $y + $::clear_above}] $x [expr {$y1 + $::clear_above}]]]
    foreach move [lsort -integer -index 0 $moves] {
        lassign $move distance nx ny
        if {$nx < [$::core_box xMin] || $nx > [$::core_box xMax] ||
            $ny < [$::core_box yMin] || $ny > [$::core_box yMax]} { continue }
        if {[on_macro $nx $ny] eq ""} { return [list $nx $ny] }
    }
    error "spare cluster at [ord::dbu_to_microns $x], [ord::dbu_to_microns $y] um finds no place off the macros"
}
set moved_clusters 0
set clusters [lmap cluster $clusters {
    lassign $cluster cx cy wide
    lassign [off_macros $cx $cy] nx ny
    if {$nx != $cx || $ny != $cy} { incr moved_clusters }
    list $nx $ny $wide
}]
puts "spares: $moved_clusters cluster centres moved off macros"

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------
proc area_of {masters} {
    set area 0.0
    foreach name $masters {
        set master [[ord::get_db] findMaster $name]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

# Whole kits up to the area share, dealt out over the clusters
set kit_area   [area_of $spare_kit]
set flop_area  [expr {[llength $clusters] * [area_of $spare_flop]}]
set total_kits [expr {max([llength $clusters], int(ceil(($spare_area_share * $logic_area - $flop_area) / $kit_area)))}]

# ----------------------------------------------------------------------------
# Creation and placement
# ----------------------------------------------------------------------------
# Inputs are tied low by the cluster's own tie cell, outputs stay open. Gates
# are dont_touch. Flops are not, because the clock tree builder refuses a
# dont_touch register.
set row      [ord::microns_to_dbu $row_height]
set width    [ord::microns_to_dbu 4.0]
set low      [$db findMaster $tie_low]
set number   0
set spare_area 0.0
set wide_clusters 0

foreach cluster $clusters {
    lassign $cluster cx cy wide
    set prefix "spare_${number}"
    set kits [expr {$total_kits / [llength $clusters] + ($number < $total_kits % [llength $clusters])}]
    set masters {}
    for {set k 0} {$k < $kits} {incr k} {
        lappend masters {*}$spare_kit
    }
    if {$wide} {
        lappend masters {*}$spare_wide_kit
        incr wide_clusters
    }
    lappend masters $spare_flop

    set tie [odb::dbInst_create $block $low "${prefix}_tie"]
    set tie_net [odb::dbNet_create $block "${prefix}_low"]
    [$tie findITerm L] connect $tie_net

    set x [expr {$cx - $width / 2}]
    set y $cy
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set x [expr {$x + [[$tie getMaster] getWidth]}]

    set index 0
    foreach name $masters {
        set master [$db findMaster $name]
        set inst [odb::dbInst_create $block $master "${prefix}_$index"]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $tie_net }
        }
        if {$x + [$master getWidth] > $cx + $width / 2} {
            set x [expr {$cx - $width / 2}]
            set y [expr {$y + $row}]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [$master getWidth]}]
        set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {![string match SDF* $name]} {
            set_dont_touch [get_cells ${prefix}_$index]
        }
        incr index
    }
    set_dont_touch [get_cells ${prefix}_tie]
    set_dont_touch [get_nets ${prefix}_low]
    incr number
}

source $flow_dir/supplies.tcl

set share [expr {100.0 * $spare_area / $logic_area}]
set report [open $reports_dir/3_3_spares.rpt w]
puts $report [format "clusters %d, kits %d, wide clusters %d, %d moved off macros" $number $total_kits $wide_clusters $moved_clusters]
puts $report [format "spare area %.1f um2, %.2f%% of %.1f um2 of logic" $spare_area $share $logic_area]
close $report
puts [format "spares: %d clusters, %d kits, %d with wide gates, %.1f um2 (%.2f%% of logic)" \
    $number $total_kits $wide_clusters $spare_area $share]

check_design 0
save_stage 3_3_spares
write_def $results_dir/3_3_spares.def
write_verilog $results_dir/3_3_spares.v
