# ============================================================================
# 6_1_final.tcl
# Final database, netlist, parasitics and sign-off timing
# ============================================================================

source [file join [file dirname [info script]] platform.tcl]
source $flow_dir/$level.tcl
source $flow_dir/clocked.tcl
load_clocked_stage 5_4_fill none

# The database and DEF are written before extraction, which drops the
# router's patches from the design.
save_stage 6_final
write_def $results_dir/6_final.def
write_verilog $results_dir/6_final.v
write_verilog -include_pwr_gnd $results_dir/6_final_pg.v

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------
estimate_wires extracted
write_spef $results_dir/6_final.spef
read_constraints $sdc_file
set_propagated_clock [all_clocks]

report_corners 6_final
report_clock_tree 6_final
report_cell_usage -verbose > $reports_dir/6_final_cell_usage.rpt
report_design_area
check_design

# Limits on the nets that both modes hold constant
unset_case_analysis [get_ports $held_ports]
tee -file $reports_dir/6_final_held_limits.rpt -quiet {report_check_types -max_slew -max_capacitance -violators}

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------
# The flow repairs in the functional mode alone. The shift constraints are
# read last, so that the chains' own hold is shown at both corners.
read_constraints $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
set file  $reports_dir/6_final_shift_timing.rpt
set shift [format "shift setup SS WNS %.1f ps, hold SS WNS %.1f ps, hold FF WNS %.1f ps" \
    [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene slow] [sta::worst_slack -min -scene fast]]
set out [open $file w]
puts $out $shift
close $out
tee -file $file -append -quiet {report_checks -path_delay min -scenes fast -group_path_count 5 -format end}
puts "6_final $shift"
