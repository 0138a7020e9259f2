# ============================================================================
# fhc_slice_floorplan.tcl
# SRAM columns and north-edge pins of the slice
# ============================================================================

set core [[ord::get_db_block] getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]

# ----------------------------------------------------------------------------
# SRAM columns
# ----------------------------------------------------------------------------
set tags  [instances_of $tag_master $tag_pattern]
set datas [instances_of $data_master $data_pattern]
if {[llength $tags] != 4 || [llength $datas] != 4} {
    error "expected four tag and four data SRAMs, found [llength $tags] and [llength $datas]"
}

set sram_width  [ord::dbu_to_microns [[[ord::get_db] findMaster $tag_master] getWidth]]
set data_height [ord::dbu_to_microns [[[ord::get_db] findMaster $data_master] getHeight]]
set middle      [expr {($core_llx + $core_urx) / 2.0}]

# Ways 0 and 3 stand flush with the west and east core edges, ways 1 and 2
# back to back in the middle. Pins are on the west edge at R0, so ways 0
# and 2 are mirrored and every pin edge faces one of the two channels.
set column_x [list \
    $core_llx \
    [expr {$middle - $way_gap / 2.0 - $sram_width}] \
    [expr {$middle + $way_gap / 2.0}] \
    [expr {$core_urx - $sram_width}]]
set column_orient {MY R0 MY R0}

foreach way {0 1 2 3} {
    set x      [lindex $column_x $way]
    set orient [lindex $column_orient $way]
    place_macro -macro_name [lindex $datas $way] -location [list $x $core_lly] -orientation $orient
    place_macro -macro_name [lindex $tags $way] \
        -location [list $x [expr {$core_lly + $data_height + $sram_stack_gap}]] -orientation $orient
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set die_urx [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
set die_ury [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
place_pin -pin_name $clock_port -layer $pin_layer -location [list $middle $die_ury] -force_to_die_boundary

# Scan ports keep to the east end of the port edge, each chain's input
# beside its output, nearest to the scan pins of the top.
set scan_pins {scan_en test_mode}
set chain_count [llength [get_ports scan_in*]]
for {set i 0} {$i < $chain_count} {incr i} {
    lappend scan_pins "scan_in\[$i\]" "scan_out\[$i\]"
}
set scan_begin [expr {$die_urx - $scan_pin_stretch - 2.0}]
set_io_pin_constraint -pin_names $scan_pins -region top:$scan_begin-[expr {$die_urx - 2.0}] -group -order

place_pins \
    -hor_layers M4 \
    -ver_layers $pin_layer \
    -corner_avoidance 2 \
    -exclude left:* \
    -exclude right:* \
    -exclude bottom:*
