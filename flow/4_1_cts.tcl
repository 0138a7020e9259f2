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

# ----------------------------------------------------------------------------
# Port registers on an early branch
# ----------------------------------------------------------------------------
# Registers that capture straight from a port with a minimum input delay of
# 0 against the mean clock arrival need hold buffers on every bit unless
# their clock comes before the mean. The clock gates of such registers are
# moved up the tree by the number of buffers set for them, each move taking
# the gate's clock pin from a buffer's output to its input. A buffer left
# without loads goes, with its net. A level without the setting has none.
if {![info exists early_clock_gates]} { set early_clock_gates {} }
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

set report [open $reports_dir/4_1_early_clocks.rpt w]
foreach entry $early_clock_gates {
    lassign $entry pattern levels
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [regexp {^ICG} [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    if {[llength $gates] == 0} { error "no clock gate matches the early-clock pattern $pattern" }
    foreach inst $gates {
        set pin [$inst findITerm CLK]
        set path {}
        for {set i 0} {$i < $levels} {incr i} {
            set net [$pin getNet]
            set driver [clock_driver $net]
            if {$driver eq "" || ![is_buffer $driver]} { break }
            set feed [[$driver findITerm A] getNet]
            $pin disconnect
            $pin connect $feed
            lappend path [$driver getName]
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { incr loads }
            }
            if {$loads == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $net
            }
        }
        puts $report [format "%-48s up %d past %s" [$inst getName] [llength $path] [join $path " "]]
    }
}
close $report
source $flow_dir/supplies.tcl

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
# Chains were stitched by location before the tree existed, so most hops
# joined flops on different leaves, whose clock paths part high in the tree,
# and shift-mode hold then took a buffer or two on each. Each chain keeps its
# flops and its two ends, and its inner flops are stitched again leaf by leaf,
# nearest first, which leaves one hop between leaves where there were many.
proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# A hop can pass a functional inverter and the repair's inverter pairs
# behind it (clock inverters among them), so the search goes up to 16
# repeaters deep.
proc scan_next {net {depth 0}} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [list flop [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list port $bterm]
        }
    }
    if {$depth >= 16} { return "" }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set found [scan_next [$output getNet] [expr {$depth + 1}]]
                    if {$found ne ""} { return $found }
                }
            }
        }
    }
    return ""
}

proc distance_between {a b} {
    lassign [center_of [$a getBBox]] ax ay
    lassign [center_of [$b getBBox]] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set links_before 0
set links_after  0
set restitched   0
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} { continue }
    set members {}
    set found [scan_next [$bterm getNet]]
    while {$found ne "" && [lindex $found 0] eq "flop"} {
        set flop [lindex $found 1]
        if {$flop in $members} { error "scan chain from [$bterm getName] loops at [$flop getName]" }
        lappend members $flop
        set found [scan_next [[$flop findITerm QN] getNet]]
    }
    if {[llength $members] < 4} { continue }
    if {$found eq ""} { error "scan chain from [$bterm getName] reaches no scan output" }

    set leaf_of [dict create]
    foreach flop $members {
        set leaf [[$flop findITerm CLK] getNet]
        dict set leaf_of $flop $leaf
    }
    for {set i 1} {$i < [llength $members]} {incr i} {
        if {[dict get $leaf_of [lindex $members $i]] ne [dict get $leaf_of [lindex $members [expr {$i - 1}]]]} {
            incr links_before
        }
    }

    # Inner flops by leaf, the tail's leaf last
    set head [lindex $members 0]
    set tail [lindex $members end]
    set groups [dict create]
    foreach flop [lrange $members 1 end-1] {
        dict lappend groups [dict get $leaf_of $flop] $flop
    }
    set last_leaf [dict get $leaf_of $tail]
    set order [list $head]
    set current $head
    while {[dict size $groups] > 0} {
        set group_leaf ""
        set group_distance 0
        if {[dict exists $groups [dict get $leaf_of $current]]} {
            set group_leaf [dict get $leaf_of $current]
        } else {
            dict for {leaf flops} $groups {
                if {$leaf eq $last_leaf && [dict size $groups] > 1} { continue }
                foreach flop $flops {
                    set distance [distance_between $current $flop]
                    if {$group_leaf eq "" || $distance < $group_distance} {
                        set group_leaf $leaf
                        set group_distance $distance
                    }
                }
            }
        }
        set pending [dict get $groups $group_leaf]
        dict unset groups $group_leaf
        while {[llength $pending] > 0} {
            set best 0
            set best_distance [distance_between $current [lindex $pending 0]]
            for {set i 1} {$i < [llength $pending]} {incr i} {
                set distance [distance_between $current [lindex $pending $i]]
                if {$distance < $best_distance} {
                    set best $i
                    set best_distance $distance
                }
            }
            set current [lindex $pending $best]
            lappend order $current
            set pending [lreplace $pending $best $best]
        }
    }
    lappend order $tail

    for {set i 1} {$i < [llength $order]} {incr i} {
        if {[dict get $leaf_of [lindex $order $i]] ne [dict get $leaf_of [lindex $order [expr {$i - 1}]]]} {
            incr links_after
        }
    }

    # Inner hops stitched again; the port hops stay as they are
    set dropped {}
    foreach flop [lrange $order 1 end] {
        set iterm [$flop findITerm SI]
        lappend dropped [$iterm getNet]
        $iterm disconnect
    }
    for {set i 1} {$i < [llength $order]} {incr i} {
        set previous [lindex $order [expr {$i - 1}]]
        set net [[$previous findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$previous getName]_scan"]
            [$previous findITerm QN] connect $net
        }
        [[lindex $order $i] findITerm SI] connect $net
    }

    # Buffers that drove only the old hops go, with their nets
    set queue [lsort -unique [lsearch -all -inline -not -exact $dropped NULL]]
    set gone {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {$net in $gone} { continue }
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$loads > 0 || [llength [$net getBTerms]] > 0} { continue }
        if {$driver ne "" && ![is_repeater $driver]} { continue }
        if {$driver ne ""} {
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            if {$input ne "NULL"} { lappend queue $input }
        }
        lappend gone $net
        odb::dbNet_destroy $net
    }
    incr restitched
}
puts "scan chains: $restitched stitched again by clock leaf, hops between leaves $links_before before, $links_after after"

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
