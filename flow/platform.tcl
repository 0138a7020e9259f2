# ============================================================================
# platform.tcl
# Kit files, corners and design loading for every stage
# ============================================================================

set flow_dir     [file dirname [file normalize [info script]]]
set repo_dir     [file dirname $flow_dir]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set level        $::env(LEVEL)
set results_dir  $::env(RESULTS_DIR)
set reports_dir  $results_dir/reports
set sdc_file     [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : ""}]
file mkdir $reports_dir

set_thread_count $::env(THREADS)

# Options that the layout tool takes in its repairs beyond OpenROAD's, from
# a file of the tool's own settings where the make include names one.
set routed_hold_repair_options {}
if {[info exists ::env(LAYOUT_OPTIONS)] && $::env(LAYOUT_OPTIONS) ne ""} {
    source $::env(LAYOUT_OPTIONS)
}

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_lefs [list \
    $platform_dir/lef/fakeram_256x64.lef \
    $platform_dir/lef/fakeram_256x128.lef]

# Cell Liberty sets the time unit (ps) and must be read before the SRAMs (ns).
# Stages time at the slow corner; the partition views are written one corner
# a session.
set corner      [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "SS"}]
set corner_libs {}
# The kit holds a second, later SIMPLE library at FF, so each group is read
# by the date of the set that the other corners use.
foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend corner_libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend corner_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend corner_libs \
    $platform_dir/lib/NLDM/fakeram_256x64.lib \
    $platform_dir/lib/NLDM/fakeram_256x128.lib

set site_name   asap7sc7p5t
set row_height  0.270
set site_width  0.054
set tap_master  TAPCELL_ASAP7_75t_R
set tie_low     TIELOx1_ASAP7_75t_R

# Cells kept from the optimizer: fractional drives crowd the pins, and scan
# flops and clock gates are placed on purpose only.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------
proc read_physical_libraries {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    foreach lef $::sram_lefs { read_lef $lef }
    foreach lef $::block_lefs { read_lef $lef }
}

proc read_timing_libraries {} {
    foreach lib $::corner_libs { read_liberty $lib }
    foreach lib $::block_libs { read_liberty $lib }
}

proc set_parasitic_model {} {
    source $::platform_dir/setRC.tcl
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Reads the previous stage's database with its libraries and constraints.
proc load_stage {stage} {
    read_physical_libraries
    read_timing_libraries
    read_db $::results_dir/$stage.odb
    read_constraints $::sdc_file
    set_parasitic_model
    set_dont_use $::dont_use_cells
}

# Macro instances of one master whose names match, in name order
proc instances_of {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc save_stage {stage} {
    write_db $::results_dir/$stage.odb
}

source $flow_dir/checks.tcl
