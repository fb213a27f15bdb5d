# hha_partition, scan shift mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

set shift_period 10000

# core_clk at the shift rate
create_clock -name core_clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Shift with every clock gate open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation, 10% on the register files, which have a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]

# Drivers and loads at the boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Every port at half the shift period
set outside [at_mean_arrival core_clk]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max [expr {0.50 * $shift_period}] $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max [expr {0.50 * $shift_period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
