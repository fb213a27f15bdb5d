# hha_top clock trees, then timing repair at both corners
source flow/hha_top/setup.tcl
open_stage place {slow fast}
set dir [stage_dir cts]

# clk enters on the north edge over the centre column and reaches the eight partitions'
# clock pins and the top's own registers. The tree builder balances each partition pin
# by the insertion delay that its view gives, so the registers inside land with ours.
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew -max_slew $clock_max_slew
buffer_bare_clocks [lindex $clock_buffers 0]
detailed_placement

# Port budgets follow the tree
set ::clock_tree_built 1
read_constraints $core_period
estimate_parasitics -placement
report_clock_tree cts
report_corner_timing cts _tree

# Repair goes on past the worst ends, which are the RTL's to mend, and closes the others.
# The setting stays in the database for the later stages.
set_opt_config -close_reachable 1
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_corner_timing cts
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.rpt

# Shift moves data from flop to flop with the enable high, which the functional
# constraints hold low, so those paths get their hold repair here.
read_constraints $core_period $shift_sdc
repair_timing -hold -hold_margin $hold_margin
detailed_placement
report_corner_timing cts _shift
read_constraints $core_period

report_design_area
report_cell_usage > $dir/cells.rpt
save_stage cts
