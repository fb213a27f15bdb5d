# hha_top, scan shift mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

set shift_period 10000

# Both clocks at the shift rate
create_clock -name core_clk -period $shift_period [get_ports clk]
create_clock -name apb_clk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

# Shift with every clock gate open and the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Shift runs with both resets released. With the synchronizers bypassed, rst_n would
# reach each tready gate and the output stage in the same cycle, port to port.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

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

# Every port at half the shift period, APB pins and chains 212 to 215 on apb_clk
set apb_inputs [get_ports {presetn paddr* psel penable pwrite pwdata* pstrb* scan_in[212] scan_in[213] scan_in[214] scan_in[215]}]
set apb_outputs [get_ports {prdata* pready pslverr irq scan_out[212] scan_out[213] scan_out[214] scan_out[215]}]
# A port keeps the first clock that its delay names, so the APB ports are left out here.
set apb_names [lmap port [concat $apb_inputs $apb_outputs] {get_full_name $port}]
set core_inputs [lmap port [all_inputs -no_clocks] {
  if {[get_full_name $port] in $apb_names} continue
  set port
}]
set core_outputs [lmap port [all_outputs] {
  if {[get_full_name $port] in $apb_names} continue
  set port
}]
set_input_delay {*}$core_outside -max [expr {0.50 * $shift_period}] $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_input_delay {*}$apb_outside -max [expr {0.50 * $shift_period}] $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$core_outside -max [expr {0.50 * $shift_period}] $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_output_delay {*}$apb_outside -max [expr {0.50 * $shift_period}] $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Chains never cross domains, and the functional crossings are held data, so only their delay is bounded
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
