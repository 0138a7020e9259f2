# ============================================================================
# synth.tcl
# Synthesis of one level at the slow corner
# ============================================================================
# Arguments: level, file list, constraints, output folder, threads, then the
# hardened blocks that stay instances (with their Liberty views, if any).

lassign $argv level file_list sdc out_dir threads
set blocks [lrange $argv 5 end]

set_thread_count $threads

# Libraries
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF_*_SS_nldm_220122 AO_*_SS_nldm_211120 OA_*_SS_nldm_211120 SIMPLE_*_SS_nldm_211120} {
    read_liberty [glob $lib_dir/asap7sc7p5t_[string map [list * $vt] $group].lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach block $blocks {
  set view [lindex [split $block =] 1]
  if {$view ne ""} {
    read_liberty $view
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

# Cells kept out
# Scan flops come in after the floorplan, and only flops with a scan twin are
# used: the scan twins have QN and a high clock. The reset synchronisers alone
# keep their asynchronous flops, which stay off the chains.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* TAPCELL* FILLER* DECAP*}

# Registers pair with the source by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set files {}
set list_handle [open $file_list]
foreach line [split [read $list_handle] \n] {
  if {[string trim $line] ne ""} {
    lappend files [string trim $line]
  }
}
close $list_handle
set box_args {}
foreach block $blocks {
  lappend box_args -blackbox [lindex [split $block =] 0]
}
read_rtl -top $level {*}$box_args {*}$files
link_design $level
read_sdc -read_dir /opt/signoff $sdc

# Build
# High effort with an area goal maps the top to about 5% fewer cells at the
# same area, with a better estimate of the clock.
synthesize -effort high -goal area -stages $out_dir/stages
write_netlist $out_dir/1_synth.v

# Reports
report_results
report_cell_usage
report_checks -path_count 5 -digits 1
report_wns -digits 1
report_tns -digits 1
