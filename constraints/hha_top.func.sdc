# hha_top, functional mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

set core_period 833.333
if {[info exists ::env(HHA_CORE_PERIOD_PS)]} {
  set core_period $::env(HHA_CORE_PERIOD_PS)
}
set apb_period 10000

# core_clk and apb_clk
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

# Test pins held in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation, 10% on the register files, which have a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]

# Drivers and loads at the boundary, clocks included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# Tuple channels: the scan engines are adjacent
set tuple_inputs [get_ports {tuple*_tvalid tuple*_tdata* tuple*_tlast}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $tuple_inputs
set_input_delay {*}$core_outside -min 0 $tuple_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports tuple*_tready]
set_output_delay {*}$core_outside -min 0 [get_ports tuple*_tready]

# Result stream: the writer is across the die
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports result_tready]
set_input_delay {*}$core_outside -min 0 [get_ports result_tready]
set result_outputs [get_ports {result_tvalid result_tdata* result_tlast}]
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# APB4 slave, from the control bus
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata* pstrb*}]
set_input_delay {*}$apb_outside -max [expr {0.50 * $apb_period}] $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set apb_outputs [get_ports {prdata* pready pslverr irq}]
set_output_delay {*}$apb_outside -max [expr {0.50 * $apb_period}] $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan pins, quiet in functional mode but still timed; chains 212 to 215 are on apb_clk
# A port keeps the first clock that its delay names, so each scan port is given one clock.
set core_scan_inputs [get_ports {scan_en test_mode}]
set core_scan_outputs {}
for {set chain 0} {$chain < 212} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set apb_scan_inputs [get_ports {scan_in[212] scan_in[213] scan_in[214] scan_in[215]}]
set apb_scan_outputs [get_ports {scan_out[212] scan_out[213] scan_out[214] scan_out[215]}]
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_input_delay {*}$apb_outside -max [expr {0.50 * $apb_period}] $apb_scan_inputs
set_input_delay {*}$apb_outside -min 0 $apb_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_output_delay {*}$apb_outside -max [expr {0.50 * $apb_period}] $apb_scan_outputs
set_output_delay {*}$apb_outside -min 0 $apb_scan_outputs

# Resets assert asynchronously and are released through synchronizers, so only their delay is bounded.
# The partitions take rst_n through two register stages, so every tready gate has two periods to fall.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Crossings between the clocks go through synchronizers or carry held data, so they are bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
