# ============================================================================
# 2_1_floorplan.tcl
# Die, rows, tracks, macros, keep-outs and pins
# ============================================================================

source [file join [file dirname [info script]] platform.tcl]
source $flow_dir/$level.tcl

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------
read_physical_libraries
read_timing_libraries
read_verilog $netlist
link_design $level
read_constraints $sdc_file
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Die and rows
# ----------------------------------------------------------------------------
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
    -site      $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] \
                     [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_parasitic_model

# ----------------------------------------------------------------------------
# Macros and pins of the level
# ----------------------------------------------------------------------------
source $flow_dir/${level}_floorplan.tcl

# ----------------------------------------------------------------------------
# Taps and row cuts
# ----------------------------------------------------------------------------
tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $sram_halo \
    -halo_width_y   $sram_halo

report_design_area
save_stage 2_1_floorplan
