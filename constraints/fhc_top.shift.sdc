# ============================================================================
# fhc_top.shift.sdc
# Top-level constraints, scan shift mode
# ============================================================================
# Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so they get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_*]

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------
# The key, the handshakes and the counter snapshot cross through two-flop
# synchronisers or are held stable by them, so each path is bounded to one
# core period and has no hold check.
set_max_delay 888 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets are asynchronous and enter through synchronisers; rst_n also
# gates the west and north handshakes directly. The tester holds both still
# while it shifts, so each has one shift period; on a path to an output that
# leaves the 5 ns that the output's budget does not take.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 9000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# West edge: requests and responses, at the tester's budget
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 5000 [get_ports {req_valid req_data* req_last}]
set_input_delay {*}$core_outside -min 0 [get_ports {req_valid req_data* req_last}]
set_input_delay {*}$core_outside -max 5000 [get_ports rsp_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rsp_ready]
set_output_delay {*}$core_outside -max 5000 [get_ports {req_ready rsp_valid rsp_request_id* rsp_status* rsp_inode* rsp_export* rsp_extent* rsp_flags* rsp_uid* rsp_gid*}]
set_output_delay {*}$core_outside -min 0 [get_ports {req_ready rsp_valid rsp_request_id* rsp_status* rsp_inode* rsp_export* rsp_extent* rsp_flags* rsp_uid* rsp_gid*}]

# ----------------------------------------------------------------------------
# North edge: fill commands and miss notices
# ----------------------------------------------------------------------------
set_input_delay {*}$core_outside -max 5000 [get_ports {fill_valid fill_command* fill_key* fill_data* miss_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {fill_valid fill_command* fill_key* fill_data* miss_ready}]
set_output_delay {*}$core_outside -max 5000 [get_ports {fill_ready miss_valid miss_kind miss_key*}]
set_output_delay {*}$core_outside -min 0 [get_ports {fill_ready miss_valid miss_kind miss_key*}]

# ----------------------------------------------------------------------------
# North edge: ring registers
# ----------------------------------------------------------------------------
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 5000 [get_ports {ring_valid ring_write ring_address* ring_wdata*}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_valid ring_write ring_address* ring_wdata*}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_rvalid ring_rdata*}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_rvalid ring_rdata*}]

# ----------------------------------------------------------------------------
# Scan: the top's chains east, the slices' chains north
# ----------------------------------------------------------------------------
# Ports 0 to 69 of the top's own chains, scan_en and test_mode are on the
# east edge. Ports 70 to 181 carry the slices' chains and are on the north
# edge above each slice. The ring domain's two chains take the ports after
# the core domain's 68 (the package's CORE_SCAN_CHAINS and RING_SCAN_CHAINS)
# and are timed on ring_clk; every other chain, and the enables, on clk.
set core_scan_in  {}
set core_scan_out {}
set ring_scan_in  {}
set ring_scan_out {}
for {set chain 0} {$chain < 182} {incr chain} {
    if {$chain == 68 || $chain == 69} {
        lappend ring_scan_in "scan_in\[$chain\]"
        lappend ring_scan_out "scan_out\[$chain\]"
    } else {
        lappend core_scan_in "scan_in\[$chain\]"
        lappend core_scan_out "scan_out\[$chain\]"
    }
}
set_input_delay {*}$core_outside -max 5000 [get_ports [concat $core_scan_in scan_en test_mode]]
set_input_delay {*}$core_outside -min 0 [get_ports [concat $core_scan_in scan_en test_mode]]
set_output_delay {*}$core_outside -max 5000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max 5000 [get_ports $ring_scan_in]
set_input_delay {*}$ring_outside -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$ring_outside -max 5000 [get_ports $ring_scan_out]
set_output_delay {*}$ring_outside -min 0 [get_ports $ring_scan_out]
