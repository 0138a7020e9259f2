# ============================================================================
# 2_2_scan_replace.tcl
# Plain flops replaced by their scan versions
# ============================================================================

source [file join [file dirname [info script]] platform.tcl]
source $flow_dir/$level.tcl
load_stage 2_1_floorplan

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no net on port scan_en"
}

# Scan twins by drive and threshold. Every ASAP7 scan flop has QN only and no
# reset, so a DFFHQx4 gets SDFHx4 with an inverter to keep the polarity of Q.
set twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFHQx4  SDFHx4
}

set replaced 0
set kept {}
set plain 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF[A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> base vt]} {
        continue
    }
    if {[matches_any [$inst getName] $scan_stage_patterns]} {
        incr plain
        continue
    }
    if {![dict exists $twins $base]} {
        lappend kept "[$inst getName] ($master_name)"
        continue
    }
    set scan_master [$db findMaster "[dict get $twins $base]_ASAP7_75t_$vt"]
    set name  [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data  [[$inst findITerm D] getNet]
    if {$base eq "DFFHQx4"} {
        set output [[$inst findITerm Q] getNet]
    } else {
        set output [[$inst findITerm QN] getNet]
    }

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm D]   connect $data
    [$flop findITerm SE]  connect $scan_enable

    if {$base eq "DFFHQx4" && $output ne "NULL"} {
        set inverted [odb::dbNet_create $block "${name}_qn"]
        [$flop findITerm QN] connect $inverted
        set inverter [odb::dbInst_create $block [$db findMaster "INVx3_ASAP7_75t_$vt"] "${name}_q_inv"]
        [$inverter findITerm A] connect $inverted
        [$inverter findITerm Y] connect $output
    } elseif {$output ne "NULL"} {
        [$flop findITerm QN] connect $output
    }
    incr replaced
}

puts "scan replace: $replaced flops replaced, $plain kept plain by name, [llength $kept] kept"
foreach entry $kept { puts "  not scanned: $entry" }

# Supplies of the new cells
source $flow_dir/supplies.tcl

save_stage 2_2_scan_replace
