# hha_partition, functional mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

set core_period 833.333
if {[info exists ::env(HHA_CORE_PERIOD_PS)]} {
  set core_period $::env(HHA_CORE_PERIOD_PS)
}

# core_clk
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test pins held in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation, 10% on the register files, which have a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]

# Drivers and loads at the boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set outside [at_mean_arrival core_clk]

# Tuple channel: 40% outside the top plus the top's short wire to our pins
set tuple_inputs [get_ports {tuple_tvalid tuple_tdata* tuple_tlast}]
set_input_delay {*}$outside -max [expr {0.45 * $core_period}] $tuple_inputs
set_input_delay {*}$outside -min 0 $tuple_inputs
set_output_delay {*}$outside -max [expr {0.45 * $core_period}] [get_ports tuple_tready]
set_output_delay {*}$outside -min 0 [get_ports tuple_tready]

# Reset and controls: the top drives them from a register stage placed beside each partition
set local_inputs [get_ports {rst_n ctrl_*}]
set_input_delay {*}$outside -max [expr {0.40 * $core_period}] $local_inputs
set_input_delay {*}$outside -min 0 $local_inputs

# Walk and probe: registered in the centre of the top, which needs most of the cycle to cross the die
set top_inputs [get_ports {walk_valid walk_index* probe_valid probe_key*}]
set_input_delay {*}$outside -max [expr {0.60 * $core_period}] $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs

# Status and answers: the top adds them in the row channel before its register
set top_outputs [get_ports {status_* walk_rvalid walk_entry_valid walk_key* probe_rvalid probe_hit probe_count* probe_error* probe_sum*}]
set_output_delay {*}$outside -max [expr {0.60 * $core_period}] $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# Scan pins, quiet in functional mode but still timed
set_input_delay {*}$outside -max [expr {0.50 * $core_period}] [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max [expr {0.50 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
