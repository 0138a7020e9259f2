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

# ----------------------------------------------------------------------------
# SRAM pin vias
# ----------------------------------------------------------------------------
# pdngen gives the M4 of a via on an SRAM supply pin the pin's full height of
# 96 nm, four minimum widths. The deck forbids an even multiple (M4.W.3)
# wherever the pin itself is not drawn, as in a top that holds this block, so
# each such via is redrawn with its M4 one minimum width tall around the cuts.
set block     [ord::get_db_block]
set m4        [[ord::get_db_tech] findLayer M4]
set m4_min    [$m4 getWidth]
set trimmed   [dict create]
foreach via [$block getVias] {
    set boxes [$via getBoxes]
    set tall 0
    foreach box $boxes {
        if {[$box getTechLayer] eq $m4} {
            set height [expr {[$box yMax] - [$box yMin]}]
            if {$height > $m4_min && ($height / $m4_min) % 2 == 0 && $height % $m4_min == 0} {
                set tall 1
            }
        }
    }
    if {!$tall} {
        continue
    }
    set name "[$via getName]_trim"
    set short [odb::dbVia_create $block $name]
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer eq $m4} {
            odb::dbBox_create $short $layer [$box xMin] [expr {-$m4_min / 2}] [$box xMax] [expr {$m4_min / 2}]
        } else {
            odb::dbBox_create $short $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    dict set trimmed [$via getName] $short
}
set redrawn 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
                continue
            }
            set name [[$box getBlockVia] getName]
            if {![dict exists $trimmed $name]} {
                continue
            }
            lassign [$box getViaXY] x y
            odb::dbSBox_create $swire [dict get $trimmed $name] $x $y [$box getWireShapeType]
            odb::dbSBox_destroy $box
            incr redrawn
        }
    }
}
puts "Redrawn [dict size $trimmed] via kinds at $redrawn places with M4 one minimum width tall"

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 2_3_power_grid
