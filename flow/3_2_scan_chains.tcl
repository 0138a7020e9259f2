# ============================================================================
# 3_2_scan_chains.tcl
# Scan chains stitched by location, one clock a chain
# ============================================================================

source [file join [file dirname [info script]] platform.tcl]
source $flow_dir/$level.tcl
load_stage 3_1_global_place

set block [ord::get_db_block]

proc package_constant {name} {
    set text [read [open $::repo_dir/rtl/common/fhc_pkg.sv]]
    if {![regexp "localparam\\s+int\\s+$name\\s*=\\s*(\\d+)\\s*;" $text -> value]} {
        error "fhc_pkg.sv has no $name"
    }
    return $value
}

# Follows a clock net back through buffers, inverters and clock gates to the
# port that drives it.
proc clock_port_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return "" }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc location_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------
set flops_of [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set port [clock_port_of [[$inst findITerm CLK] getNet]]
    dict lappend flops_of $port $inst
}
foreach port [dict keys $flops_of] {
    if {$port ni [lmap domain $scan_domains {lindex $domain 0}]} {
        error "[llength [dict get $flops_of $port]] scan flops on clock '$port', which has no chains"
    }
}

# ----------------------------------------------------------------------------
# Free scan ports
# ----------------------------------------------------------------------------
# At the top, ports that already reach a slice carry that slice's chains.
proc free_port_indices {} {
    set free {}
    set index 0
    while {[set bterm [[ord::get_db_block] findBTerm "scan_in\[$index\]"]] ne "NULL"} {
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
            lappend free $index
        }
        incr index
    }
    return $free
}
set free_ports [free_port_indices]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Flops are ordered along a serpentine of horizontal bands and cut into
# chains of equal length, so each chain covers one compact region.
proc serpentine {flops band} {
    set keyed {}
    foreach flop $flops {
        lassign [location_of $flop] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $flop]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc is_synchronizer {flop} {
    return [string match $::synchronizer_pattern [$flop getName]]
}

# Removes the tie cells and buffers that drove a scan output in the netlist.
proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]] > 0} { return }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return }
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} { return }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [$input getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { remove_dead_drivers $input }
}

proc connect_port {name iterm} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set old   [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_dead_drivers $old
    }
    # A new net takes the port's own name, so that netlists written from the
    # database need no assign between the port and its net.
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net_name $name
        if {[$block findNet $net_name] ne "NULL"} {
            set net_name "${name}_net"
        }
        set net [odb::dbNet_create $block $net_name]
        $iterm connect $net
    }
    $bterm connect $net
}

set band [ord::microns_to_dbu 10.0]
set report [open $reports_dir/3_2_scan_chains.rpt w]
puts $report [format "%-10s %-6s %8s %8s %8s %8s" domain chains needed package flops longest]

foreach domain $scan_domains {
    lassign $domain port constant
    set flops   [dict get $flops_of $port]
    set package [package_constant $constant]
    set needed  [expr {([llength $flops] + $scan_max_length - 1) / $scan_max_length}]
    # The ports are fixed by the package. Short of ports, the chains are
    # stitched longer than the limit and the floorplan check fails on them.
    if {$needed > $package} {
        puts "scan chains on $port: [llength $flops] flops need $needed chains, $constant is only $package"
    }
    set chains  $package
    set ports   [lrange $free_ports 0 [expr {$chains - 1}]]
    set free_ports [lrange $free_ports $chains end]
    if {[llength $ports] < $chains} {
        error "$port: $chains chains but only [llength $ports] free scan ports"
    }

    # Where the ports lie far from a chain's region, each chain starts and
    # ends on the flop nearest its own two ports, so that the long hops are
    # between flops, with a whole cycle, and not through a port's budget.
    set heads [dict create]
    set tails [dict create]
    if {$scan_port_ends} {
        set reserved [dict create]
        foreach index $ports {
            foreach {kind name} [list heads "scan_in\[$index\]" tails "scan_out\[$index\]"] {
                set box [[$block findBTerm $name] getBBox]
                set best ""
                set best_distance 0
                foreach flop $flops {
                    if {[dict exists $reserved $flop] || ($kind eq "tails" && [is_synchronizer $flop])} { continue }
                    lassign [location_of $flop] x y
                    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
                    if {$best eq "" || $distance < $best_distance} {
                        set best $flop
                        set best_distance $distance
                    }
                }
                dict set reserved $best 1
                dict set $kind $index $best
            }
        }
        set flops [lmap flop $flops { expr {[dict exists $reserved $flop] ? [continue] : $flop} }]
    }

    set ordered [serpentine $flops $band]
    set total   [llength $ordered]
    set longest 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last  [expr {($chain + 1) * $total / $chains - 1}]
        set members [lrange $ordered $first $last]
        set index   [lindex $ports $chain]

        # The end nearer the scan output port drives it.
        set port_box [[$block findBTerm "scan_out\[$index\]"] getBBox]
        lassign [location_of [lindex $members 0]] head_x head_y
        lassign [location_of [lindex $members end]] tail_x tail_y
        set port_x [$port_box xMin]
        set port_y [$port_box yMin]
        if {abs($head_x - $port_x) + abs($head_y - $port_y) < abs($tail_x - $port_x) + abs($tail_y - $port_y)} {
            set members [lreverse $members]
        }

        # A synchronizer's first stage must not drive a scan output.
        set tail [expr {[llength $members] - 1}]
        while {$tail > 0 && [is_synchronizer [lindex $members end]]} {
            set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
            incr tail -1
        }

        if {$scan_port_ends} {
            set members [list [dict get $heads $index] {*}$members [dict get $tails $index]]
        }

        connect_port "scan_in\[$index\]" [[lindex $members 0] findITerm SI]
        for {set i 1} {$i < [llength $members]} {incr i} {
            set previous [[lindex $members [expr {$i - 1}]] findITerm QN]
            set net [$previous getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[[lindex $members [expr {$i - 1}]] getName]_scan"]
                $previous connect $net
            }
            [[lindex $members $i] findITerm SI] connect $net
        }
        connect_port "scan_out\[$index\]" [[lindex $members end] findITerm QN]
        set longest [expr {max($longest, [llength $members])}]
    }
    puts $report [format "%-10s %-6d %8d %8d %8d %8d" $port $chains $needed $package $total $longest]
    puts "scan chains on $port: $chains chains ($constant = $package, $needed needed), $total flops, longest $longest"
}
close $report

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
repair_design
report_setup 3_2_scan_chains

save_stage 3_2_scan_chains
