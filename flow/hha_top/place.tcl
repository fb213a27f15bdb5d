# hha_top placement: merge groups, scan stitching, timing-driven placement, repair, legal placement
source flow/hha_top/setup.tcl
open_stage floorplan
set dir [stage_dir place]

set block [ord::get_db_block]
set partitions [instances_of hha_partition]
set north [box_of [lindex $partitions 0]]
set south [box_of [lindex $partitions 4]]
set row_channel [list [lindex $south 3] [lindex $north 1]]
set centre [list [lindex [box_of [lindex $partitions 1]] 2] [lindex [box_of [lindex $partitions 2]] 0]]

# Groups. Each pair adder, with the control registers of its two partitions, sits in
# the row channel between them, along the whole edge where their merge pins are spread
# in the same order, so the two answers of a bit meet across the channel. The west and
# east chain adders share the region of P1's and P2's pair, which the far pair's sum
# reaches anyway, so only one chain sum runs on to the centre column. The centre chain
# sits where the row channel meets the centre column and the result FIFO at the north end
# of the centre column. Those two boxes hold their groups at 60%. The output stage has
# its region from the floorplan, beside the result ports.
set fill 0.6
set die [$block getDieArea]
set chains {1 chain_west 2 chain_east}
foreach column {0 1 2 3} {
  set box [box_of [lindex $partitions $column]]
  set members "^(u_merge\\.u_pair$column/|[format {g_partition\\?\[[%d%d]\\?\]\.u_ctrl\.} $column [expr {$column + 4}]]"
  if {[dict exists $chains $column]} {
    append members "|u_merge\\.u_[dict get $chains $column]/"
  }
  append members ")"

  place_group_in pair$column $members [list [lindex $box 0] [lindex $row_channel 0] \
    [lindex $box 2] [lindex $row_channel 1]]
}

# Each channel's reset synchronizer and transfer tap stand at the die edge by its tuple
# ports, since the synchronizer gates tready on its way out.
set die_height [um [$die yMax]]
foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> index
  set box [box_of $inst]
  set middle [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
  if {$index < 4} {
    set edge [list [lindex $box 3] $die_height]
  } else {
    set edge [list 0 [lindex $box 1]]
  }
  place_group_in tuple$index [format {^g_partition\\?\[%d\\?\]\.(u_channel_reset_sync\.|transfer)} $index] \
    [list [expr {$middle - 10}] [lindex $edge 0] [expr {$middle + 10}] [lindex $edge 1]]
}

set middle [expr {([lindex $centre 0] + [lindex $centre 1]) / 2}]
set width [expr {[lindex $centre 1] - [lindex $centre 0]}]
set pattern {^u_merge\.u_chain_centre/}
set height [expr {[cell_area_of $pattern] / $fill / ($width / 2)}]
place_group_in chain_centre $pattern [list [expr {$middle - $width / 4}] [lindex $row_channel 0] \
  [expr {$middle + $width / 4}] [expr {[lindex $row_channel 0] + $height}]]

set pattern {^u_merge\.u_fifo/}
set height [expr {[cell_area_of $pattern] / $fill / $width}]
place_group_in fifo $pattern [list [lindex $centre 0] [expr {[lindex $north 3] - $height}] \
  [lindex $centre 1] [lindex $north 3]]

# The control registers of a pair gather at the end of its channel nearest their source
# and fan out to pins along the whole edge; padding spreads the cluster.
set_placement_padding -instances [get_cells -hierarchical {g_partition*u_ctrl*}] -left 8 -right 8

# A first placement for wire length alone gives the flops their places for stitching.
set density 0.70
global_placement -density $density

# Chains never cross clock domains: core_clk and apb_clk flops have chains of their own.
# The top's flops lie in the channels all over the die, so each chain's ports move to the
# die edge beside its ends. The partitions and the keep-out block those wires.
file delete $dir/scan_chains.txt
set blocks {}
foreach inst [instances_of hha_partition] {
  lappend blocks [box_of $inst]
}
foreach blockage [[ord::get_db_block] getBlockages] {
  set box [$blockage getBBox]
  lappend blocks [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach {clock range} [list clk $scan_core_chains pclk $scan_apb_chains] {
  set inputs {}
  set outputs {}
  for {set chain [lindex $range 0]} {$chain <= [lindex $range 1]} {incr chain} {
    lappend inputs "scan_in\[$chain\]"
    lappend outputs "scan_out\[$chain\]"
  }
  stitch_scan_chains $clock $inputs $outputs $scan_length $sync_first_stage $dir/scan_chains.txt $blocks
}

global_placement -timing_driven -routability_driven -incremental -density $density

# Sign-off asks for a buffer between each switching port and the logic.
buffer_ports

# scan_en and test_mode are held by case analysis in the functional constraints and
# still need a buffer tree
estimate_parasitics -placement
repair_design -case_ports

# The reset nets cross the die, and their electrical repair alone strings them through
# every load on the way, so timing is repaired here too. Only sizing up and buffering:
# with cells sized down or moved to RVT on estimated wires, the legal placement missed
# by 261 ps, against +19 ps without.
repair_timing -setup -skip_vt_swap -skip_size_down {*}$setup_repair_options
detailed_placement
improve_placement
check_placement

report_placed_timing place {833.333 800}
report_design_area
report_cell_usage > $dir/cells.rpt
write_level_settings place

save_stage place
