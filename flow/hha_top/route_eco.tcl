# Partition clock trim
# The delay buffers at the partition clock pins were set on estimated wires, which put a
# partition's registers up to 18 ps off where routed wires put them (run 013). Routed and
# extracted, each buffer takes the size and threshold voltage that bring the partition's
# registers nearest the top's mean. A buffer that changes its footprint is placed again
# and its nets are routed again.
report_clock_means $dir/clock_means_routed.txt
set inside [view_insertion_delay [dict get $block_libs slow]]
set top_mean [top_register_mean]
set block [ord::get_db_block]
foreach inst [instances_of hha_partition] {
  set name [$inst getName]
  set pin [get_pins $name/clk]
  foreach buffer [lsort [lsearch -all -inline [lmap cell [$block getInsts] {$cell getName}] ${name}_clock_delay*]] {
    set original [[[$block findInst $buffer] getMaster] getName]
    set best {}
    foreach master $step_buffers {
      replace_cell [get_cells $buffer] $master
      set offset [expr {[get_property $pin arrival_max_rise] + $inside - $top_mean}]
      if {$best eq "" || abs($offset) < abs([lindex $best 0])} {
        set best [list $offset $master]
      }
    }
    replace_cell [get_cells $buffer] [lindex $best 1]
    set width [[[$block findInst $buffer] getMaster] getWidth]
    if {$width != [[[ord::get_db] findMaster $original] getWidth]} {
      foreach iterm [[$block findInst $buffer] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend moved [$iterm getNet]
        }
      }
    }
    puts [format "%s: %s from %s to %s, registers %+.1f ps from the top's mean" \
      $name $buffer $original [lindex $best 1] [lindex $best 0]]
  }
}
report_clock_means $dir/clock_means.txt
