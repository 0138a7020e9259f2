# ============================================================================
# 2_3_power_grid.tcl
# Rails, straps and SRAM connections of the supply grid
# ============================================================================

source [file join [file dirname [info script]] platform.tcl]
source $flow_dir/$level.tcl
load_stage 2_2_scan_replace

source $flow_dir/supplies.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach strap $pdn_straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset -extend_to_core_ring
}
foreach connect $pdn_connects {
    lassign $connect lower upper cut_pitch
    if {$cut_pitch eq ""} {
        add_pdn_connect -grid core -layers [list $lower $upper]
    } else {
        add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch [list $cut_pitch $cut_pitch]
    }
}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# Denser M5 straps over each SRAM cross its M4 supply pins.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match fakeram* [$master getName]]} {
        lappend sram_masters [$master getName]
    }
}
set sram_masters [lsort -unique $sram_masters]

if {[llength $sram_masters] > 0} {
    define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
        -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
    lassign $sram_straps layer width spacing pitch offset
    add_pdn_stripe -grid sram -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset
    add_pdn_connect -grid sram -layers {M4 M5}
    add_pdn_connect -grid sram -layers {M5 M6}
}

# ----------------------------------------------------------------------------
# Slice grid
# ----------------------------------------------------------------------------
# The M7 straps of the core grid cross each slice and join its M6 straps.
if {[info exists block_master]} {
    define_pdn_grid -name block -voltage_domains CORE -macro -cells $block_master \
        -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
    lassign $block_connect lower upper cut_pitch
    add_pdn_connect -grid block -layers [list $lower $upper] -cut_pitch [list $cut_pitch $cut_pitch]
}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 2_3_power_grid
