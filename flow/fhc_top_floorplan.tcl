# ============================================================================
# fhc_top_floorplan.tcl
# Slice row, SRAM column and edge pins of the top
# ============================================================================

set block [ord::get_db_block]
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
set middle [expr {$die_urx / 2.0}]
place_pin -pin_name $clock_port -layer $pin_layer -location [list $middle $die_ury] -force_to_die_boundary

# West and east ports keep to the strip, because the slices leave no
# horizontal layer free below it.
set strip_bottom [expr {$core_lly + $slice_height + $sram_halo}]
set_io_pin_constraint -pin_names [get_ports $west_ports]  -region left:$strip_bottom-$die_ury
set_io_pin_constraint -pin_names [get_ports $north_ports] -region top:*
set_io_pin_constraint -pin_names [get_ports $east_ports]  -region right:$strip_bottom-$die_ury

place_pins \
    -hor_layers {M4 M6} \
    -ver_layers $pin_layer \
    -corner_avoidance 2 \
    -exclude bottom:*
