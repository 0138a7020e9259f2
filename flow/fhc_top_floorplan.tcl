# ============================================================================
# fhc_top_floorplan.tcl
# Slice row, SRAM column and edge pins of the top
# ============================================================================

set block [ord::get_db_block]

# Settings of the layout tool for this level, kept in its database so that
# every later stage takes them
if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
    source $::env(LAYOUT_HOOK)
}

set core_llx [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_lly [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set core_ury [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set die_urx  [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_ury  [ord::dbu_to_microns [[$block getDieArea] yMax]]

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# Slice 0 stands east of the SRAM column, every port edge faces the strip.
set slices [instances_of $block_master $block_pattern]
if {[llength $slices] != 4} {
    error "expected four slices, found [llength $slices]"
}
set slice_master [[ord::get_db] findMaster $block_master]
set slice_width  [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

set x [expr {$core_llx + $column_width}]
foreach slice $slices {
    place_macro -macro_name $slice -location [list $x $core_lly] -orientation R0
    set x [expr {$x + $slice_width + $slice_gap}]
}

# ----------------------------------------------------------------------------
# Permission SRAM column
# ----------------------------------------------------------------------------
set srams [instances_of $perm_master $perm_pattern]
if {[llength $srams] != 4} {
    error "expected four permission SRAMs, found [llength $srams]"
}
set sram_master [[ord::get_db] findMaster $perm_master]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

# Stacked from the south edge, in name order, each a row above the one
# below, since an SRAM's top M4 pin otherwise lies too close to the next
# one's M4 obstruction for the router to reach it without a spacing fault.
set y $core_lly
foreach sram $srams {
    place_macro -macro_name $sram -location [list $core_llx $y] -orientation MY
    set y [expr {$y + $sram_height + $sram_stack_gap}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Top scan port behind one scan pin of a slice, through its stage flop
proc slice_scan_port {iterm} {
    set seen [list [$iterm getInst]]
    set nets [list [$iterm getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} { continue }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        foreach next [$net getITerms] {
            set inst [$next getInst]
            if {$inst in $seen || [[$inst getMaster] isBlock]} { continue }
            lappend seen $inst
            foreach other [$inst getITerms] {
                set name [[$other getMTerm] getName]
                if {$other ne $next && $name ni {CLK CLKN} && [$other getSigType] eq "SIGNAL"} {
                    lappend nets [$other getNet]
                }
            }
        }
    }
    error "scan pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] reaches no top port"
}

set middle [expr {$die_urx / 2.0}]
place_pin -pin_name $clock_port -layer $pin_layer -location [list $middle $die_ury] -force_to_die_boundary

# Each slice's chains leave the top on the north edge straight above the
# slice's own scan pins, so that they cross the strip on vertical layers
# instead of running along it from the east edge.
set slice_scan_ports {}
foreach name $slices {
    set slice [[ord::get_db_block] findInst $name]
    set pins {}
    foreach iterm [$slice getITerms] {
        if {[regexp {^scan_(in|out)\[(\d+)\]$} [[$iterm getMTerm] getName] -> kind index]} {
            lappend pins [list $index $kind [slice_scan_port $iterm]]
        }
    }
    set ordered [lmap pin [lsort -integer -index 0 [lsort -index 1 $pins]] {lindex $pin 2}]
    set east [expr {[ord::dbu_to_microns [[$slice getBBox] xMax]] - 2.0}]
    set west [expr {$east - $scan_pin_stretch}]
    set_io_pin_constraint -pin_names [get_ports $ordered] -region top:$west-$east -group -order
    set slice_scan_ports [concat $slice_scan_ports $ordered]
}

# West and east ports keep to the strip, because the slices leave no
# horizontal layer free below it.
set strip_bottom [expr {$core_lly + $slice_height + $sram_halo}]

set stretched {}
foreach entry $north_port_stretches {
    lassign $entry pattern west east
    set_io_pin_constraint -pin_names [get_ports $pattern] -region top:$west-$east
    set stretched [concat $stretched [lmap port [get_ports $pattern] {get_name $port}]]
}
set north_ports [lmap port [get_ports $north_ports] {
    expr {[get_name $port] in $stretched ? [continue] : $port}
}]
set east_only [lmap port [get_ports $east_ports] {
    expr {[get_name $port] in $slice_scan_ports ? [continue] : $port}
}]
set_io_pin_constraint -pin_names [get_ports $west_ports]  -region left:$strip_bottom-$die_ury
set_io_pin_constraint -pin_names $north_ports              -region top:*
set_io_pin_constraint -pin_names $east_only               -region right:$strip_bottom-$die_ury

place_pins \
    -hor_layers {M4 M6} \
    -ver_layers $pin_layer \
    -corner_avoidance 2 \
    -exclude bottom:*
