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
# the row channel between them, in the middle where their merge pins are. The west and
# east chain adders sit in the row channel at the ends of P1 and P2 next to the centre
# column, so only the chain sums cross into it. The centre chain sits where the row
# channel meets the centre column, the result FIFO at the north end of the centre
# column, and the output stage in the north channel by the result ports. Each box holds
# its group at 60% and leaves the rest of the channel to the cells around it.
set fill 0.6
set rows [expr {[lindex $row_channel 1] - [lindex $row_channel 0] - 1.08}]
set die [$block getDieArea]
set chains {1 {chain_west east} 2 {chain_east west}}
foreach column {0 1 2 3} {
  set box [box_of [lindex $partitions $column]]
  set members "^(u_merge\\.u_pair$column/|[format {g_partition\\?\[[%d%d]\\?\]\.} $column [expr {$column + 4}]])"
  set span [expr {[cell_area_of $members] / $fill / $rows}]
  set middle [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
  place_group_in pair$column $members [list [expr {$middle - $span / 2}] [lindex $row_channel 0] \
    [expr {$middle + $span / 2}] [lindex $row_channel 1]]
  if {[dict exists $chains $column]} {
    lassign [dict get $chains $column] chain side
    set pattern "^u_merge\\.u_$chain/"
    set span [expr {[cell_area_of $pattern] / $fill / $rows}]
    set end [lindex $box [expr {$side eq "east" ? 2 : 0}]]
    set start [expr {$side eq "east" ? $end - $span : $end + $span}]
    place_group_in $chain $pattern [list [expr {min($start, $end)}] [lindex $row_channel 0] \
      [expr {max($start, $end)}] [lindex $row_channel 1]]
  }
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

set pattern {^u_merge\.u_result_port\.}
set span [expr {[cell_area_of $pattern] / $fill / ([um [$die yMax]] - [lindex $north 3])}]
place_group_in output_stage $pattern [list [expr {[um [$die xMax]] - $span}] [lindex $north 3] \
  [um [$die xMax]] [um [$die yMax]]]

# A first placement for wire length alone gives the flops their places for stitching.
set density 0.70
global_placement -density $density

# Chains never cross clock domains: core_clk and apb_clk flops have chains of their own.
file delete $dir/scan_chains.txt
foreach {clock range} [list clk $scan_core_chains pclk $scan_apb_chains] {
  set inputs {}
  set outputs {}
  for {set chain [lindex $range 0]} {$chain <= [lindex $range 1]} {incr chain} {
    lappend inputs "scan_in\[$chain\]"
    lappend outputs "scan_out\[$chain\]"
  }
  stitch_scan_chains $clock $inputs $outputs $scan_length $sync_first_stage $dir/scan_chains.txt
}

global_placement -timing_driven -incremental -density $density

# Sign-off asks for a buffer between each switching port and the logic.
buffer_ports

# scan_en and test_mode are held by case analysis in the functional constraints and
# still need a buffer tree
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
improve_placement
check_placement

report_placed_timing place {833.333 800}
report_design_area
report_cell_usage > $dir/cells.rpt
write_level_settings place

save_stage place
