# ============================================================================
# 3_1_global_place.tcl
# Timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] platform.tcl]
source $flow_dir/$level.tcl
load_stage 2_3_power_grid

global_placement {*}$place_options -density $place_density

# ----------------------------------------------------------------------------
# Scan stage flops
# ----------------------------------------------------------------------------
# Nets of an instance's signal pins, for a walk through buffers
proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "CLK"} { continue }
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend nets $net }
    }
    return $nets
}

# Scan port of a stage flop and the buffers and inverters between them
proc scan_port_of {flop} {
    set seen [list $flop]
    set queue [list [list $flop {}]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry inst path
        foreach net [signal_nets $inst] {
            foreach bterm [$net getBTerms] {
                if {[string match scan_* [$bterm getName]]} {
                    return [list $bterm $path]
                }
            }
            foreach iterm [$net getITerms] {
                set next [$iterm getInst]
                if {$next in $seen || ![regexp {^(BUF|INV|HB)} [[$next getMaster] getName]]} { continue }
                lappend seen $next
                lappend queue [list $next [concat $path [list $next]]]
            }
        }
    }
    return {}
}

# Global placement leaves a stage flop between its port and its slice. Each
# is moved beside its port, inside the core edge that the port stands on,
# with the buffers between them, so that the long run to the slice starts
# from the flop's own cycle.
if {[llength $scan_stage_patterns] > 0} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set inset  [ord::microns_to_dbu $stage_flop_inset]
    set moved  0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![matches_any $name $scan_stage_patterns]} { continue }
        set found [scan_port_of $inst]
        if {$found eq ""} {
            error "stage flop $name reaches no scan port"
        }
        lassign $found bterm path
        set port [$bterm getBBox]
        foreach cell [concat [list $inst] $path] {
            set width  [[$cell getMaster] getWidth]
            set height [[$cell getMaster] getHeight]
            if {[$port yMin] >= [$core yMax]} {
                $cell setLocation [$port xMin] [expr {[$core yMax] - $inset - $height}]
            } else {
                $cell setLocation [expr {[$core xMax] - $inset - $width}] [$port yMin]
            }
            $cell setPlacementStatus PLACED
        }
        incr moved
    }
    puts "scan stage flops: $moved placed beside their ports"
}

report_setup 3_1_global_place
save_stage 3_1_global_place
