# ============================================================================
# 4_1_cts.tcl
# Clock tree with the SRAMs on the register tree
# ============================================================================

source [file join [file dirname [info script]] platform.tcl]
source $flow_dir/$level.tcl
source $flow_dir/clocked.tcl
load_stage 3_4_detail_place

set block [ord::get_db_block]

# The platform's clock wire value (51 ohm/um) is that of the lowest layers,
# while the tree is routed on M4 to M6.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the flops. Their clock pins are taken off before the tree and
# joined to the register tree after it.
set sram_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![matches_any [$master getName] $sram_masters]} { continue }
    set pin [$inst findITerm $sram_clock_pin]
    lappend sram_clocks [list $pin [[$pin getNet] getName]]
    $pin disconnect
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
clock_tree_synthesis \
    -root_buf            $cts_root_buffer \
    -buf_list            $cts_buffers \
    -max_skew            $cts_max_skew \
    -apply_ndr           $cts_ndr

# ----------------------------------------------------------------------------
# SRAMs on the leaves
# ----------------------------------------------------------------------------
# An SRAM clock pin loads as much as 50 flops, so each SRAM gets a buffer of
# its own beside the pin, fed from the net that feeds the nearest leaf
# buffer. It then sits at the level of the leaves.
proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Leaf nets below a clock net, through buffers only, with their drivers
proc leaf_nets {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        set driver ""
        set flops 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
            } elseif {[is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
                incr flops
            }
        }
        if {$flops > 0 && $driver ne "" && [is_buffer $driver]} {
            lappend leaves [list $net $driver]
        }
    }
    return $leaves
}

proc center_of {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set report [open $reports_dir/4_1_sram_clocks.rpt w]
set index 0
foreach entry $sram_clocks {
    lassign $entry pin root_name
    set leaves [leaf_nets [$block findNet $root_name]]
    if {[llength $leaves] == 0} {
        error "no register leaf below $root_name for [[$pin getInst] getName]"
    }
    lassign [center_of [$pin getBBox]] px py
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net driver
        lassign [center_of [$driver getBBox]] dx dy
        set distance [expr {abs($dx - $px) + abs($dy - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    lassign $best leaf_net driver
    set feed [[$driver findITerm A] getNet]

    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_$index"]
    set net    [odb::dbNet_create $block "clknet_sram_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net

    # Beside the pin, on the channel side of the SRAM
    set sram_box [[$pin getInst] getBBox]
    set clearance [ord::microns_to_dbu 0.4]
    if {$px < ([$sram_box xMin] + [$sram_box xMax]) / 2} {
        set x [expr {$px - [$buffer_master getWidth] - $clearance}]
    } else {
        set x [expr {$px + $clearance}]
    }
    $buffer setLocation $x $py
    $buffer setPlacementStatus PLACED

    puts $report [format "%-24s %-18s fed by %-28s beside %-24s %6.1f um" [[$pin getInst] getName] [$buffer getName] [$feed getName] [$driver getName] [ord::dbu_to_microns $best_distance]]
    incr index
}
close $report
source $flow_dir/supplies.tcl

# ----------------------------------------------------------------------------
# Legalization and reports
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose

set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_setup 4_1_cts
report_clock_tree 4_1_cts
report_cts -out_file $reports_dir/4_1_cts.rpt
report_cell_usage -verbose > $reports_dir/4_1_cell_usage.rpt
check_design

save_stage 4_1_cts
