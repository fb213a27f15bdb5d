# hha_top clock trees, then timing repair at both corners
source flow/hha_top/setup.tcl
open_stage place {slow fast}
set dir [stage_dir cts]

# clk enters on the north edge over the centre column and reaches the eight partitions'
# clock pins and the top's own registers. The tree builder balances each partition pin
# by the insertion delay that its view gives, so the registers inside land with ours.
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew -max_slew $clock_max_slew
buffer_bare_clocks [lindex $clock_buffers 0]

# The tree lands each partition's registers, its clock pin plus the insertion delay of its
# view, ahead of the top's own registers, while the tuple inputs, which the partitions
# capture, count from the mean arrival at the top's registers, and flat timing counts
# every port from the mean of all registers. Small buffers at each partition's clock pin
# close the gap. Each is placed at the width of a BUFx8 and then takes the size and
# threshold voltage, from BUFx2 to BUFx8 in LVT or RVT (about 20 to 45 ps at the slow
# corner), that brings the partition's registers nearest the top's mean, or none where
# no size does. A smaller cell fits in the place of a larger one, so only the first
# needs legal placement, which moved the buffers by up to 27 ps of clock arrival from
# where they were made (run 013). The routed stage trims what is left by their
# threshold voltage.
set ::clock_tree_built 1
read_constraints $core_period
estimate_parasitics -placement
set inside [view_insertion_delay [dict get $block_libs slow]]
set top_mean [top_register_mean]
foreach inst [instances_of hha_partition] {
  set name [$inst getName]
  set pin [get_pins $name/clk]
  set gap [expr {$top_mean - $inside - [get_property $pin arrival_max_rise]}]
  set step 0
  while {$gap > 0 && $step < 6} {
    set buffer [get_full_name [insert_buffer -load_pins $pin -buffer_cell BUFx8_ASAP7_75t_L \
      -buffer_name ${name}_clock_delay$step -net_name ${name}_clock_delay$step]]
    detailed_placement
    estimate_parasitics -placement
    set best [list $gap none]
    foreach master $step_buffers {
      replace_cell [get_cells $buffer] $master
      set next [expr {$top_mean - $inside - [get_property $pin arrival_max_rise]}]
      if {abs($next) < abs([lindex $best 0])} {
        set best [list $next $master]
      }
    }
    if {[lindex $best 1] eq "none"} {
      # remove_buffers with a name that matches nothing would strip every buffer
      if {[[ord::get_db_block] findInst $buffer] eq "NULL"} {
        error "delay buffer $buffer is not in the database"
      }
      remove_buffers $buffer
      estimate_parasitics -placement
      break
    }
    replace_cell [get_cells $buffer] [lindex $best 1]
    set gap [lindex $best 0]
    incr step
  }
  estimate_parasitics -placement
  puts [format "%s clock pin at %.1f ps after %d delay buffers, registers inside at about %.1f ps, top registers at %.1f ps" \
    $name [get_property $pin arrival_max_rise] $step [expr {[get_property $pin arrival_max_rise] + $inside}] $top_mean]
}
detailed_placement
estimate_parasitics -placement
report_clock_means $dir/clock_means.txt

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
repair_timing -setup {*}$setup_repair_options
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

estimate_parasitics -placement
report_clock_means $dir/clock_means_repaired.txt
report_design_area
report_cell_usage > $dir/cells.rpt
save_stage cts
