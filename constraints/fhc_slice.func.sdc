# ============================================================================
# fhc_slice.func.sdc
# Slice constraints, functional mode
# ============================================================================
# Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set period 888
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan and test inputs are held off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# Ports on the north edge
# ----------------------------------------------------------------------------
# Every slice port faces a register of the top's strip within a few microns,
# so the budget is 250 ps, under 30% of the period, each way.
set outside [at_mean_arrival clk]
set slice_inputs [get_ports {rst_n scan_en test_mode scan_in* lookup_valid lookup_fingerprint* lookup_context* update_valid update_command* update_fingerprint* update_data* result_ready miss_ready}]
set_input_delay {*}$outside -max 250 $slice_inputs
set_input_delay {*}$outside -min 0 $slice_inputs
set_output_delay {*}$outside -max 250 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
