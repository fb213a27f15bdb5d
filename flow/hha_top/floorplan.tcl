# hha_top floorplan: partitions, channels, keep-out, pins, taps, power grid, scan flops
source flow/hha_top/setup.tcl

read_views slow
read_verilog build/$level/synth/$level.v
link_design $level
read_constraints $core_period

set partitions [instances_of hha_partition]
set part_width [um [[[lindex $partitions 0] getMaster] getWidth]]
set part_height [um [[[lindex $partitions 0] getMaster] getHeight]]

# Outline. South to north: a south strip for the port buffers and tready gates of the
# south row, the south row, the row channel, the north row and the north channel. West
# to east: an edge strip, P0, a channel, P1, the centre column, P2, a channel, P3 and an
# edge strip, with the centre column taking whatever width gives 1.6:1. Widths are on
# a 0.432 um grid, where sites and the M3 and M5 tracks meet, and heights on row pairs.
set channel [snap_down 12.0 0.432]
set margin [snap_down 11.0 0.432]
# The row channel holds the pair and chain adders and the partitions' control registers,
# and every merge net of a half runs along it, so it is wider than a plain channel.
set row_channel [snap_down 27.0 0.54]
set north_channel [snap_down 12.0 0.54]
set south_channel [snap_down 8.0 0.54]
set height [expr {2 * $part_height + $row_channel + $north_channel + $south_channel}]
set centre [snap [expr {1.6 * $height - 4 * $part_width - 2 * $channel - 2 * $margin}] 0.432]
set width [expr {4 * $part_width + 2 * $channel + 2 * $margin + $centre}]
puts [format "die %.3f x %.3f um, aspect %.3f" $width $height [expr {$width / $height}]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# Partitions: P0 to P3 west to east in the north row, P4 to P7 mirrored in the south
# row, so that each pair faces the row channel and the tuple pins face the die edge.
set columns {}
set x $margin
foreach column {0 1 2 3} {
  lappend columns $x
  set x [expr {$x + $part_width + ($column == 1 ? $centre : $channel)}]
}
set north_row [expr {$south_channel + $part_height + $row_channel}]
foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> index
  set x [lindex $columns [expr {$index % 4}]]
  if {$index < 4} {
    place_block $inst $x $north_row R0
  } else {
    place_block $inst $x $south_channel MX
  }
}
set centre_west [expr {[lindex $columns 1] + $part_width}]
set centre_east [lindex $columns 2]

# Keep-out for the process monitor and thermal sensor: no cell and no wire on any
# layer. The slivers beside it, between P5 and P6, take no cells either.
set keepout_width 80.0
set keepout_height 60.0
set keepout [list [expr {($width - $keepout_width) / 2}] 0 [expr {($width + $keepout_width) / 2}] $keepout_height]
set block [ord::get_db_block]
odb::dbBlockage_create $block [dbu $centre_west] 0 [dbu $centre_east] [dbu $keepout_height]
cut_rows $centre_west 0 $centre_east $keepout_height
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}[lmap value $keepout {dbu $value}]
  }
}

# Taps in every row piece of the channels, short ones included
set halo 0.54
insert_taps $tap_master $halo $halo 25

source flow/hha_top/pdn.tcl

# Pins, after the grid so they keep clear of its straps. Ports of a partition's tuple
# channel and scan chains stand on the die edge over the partition's own pins, on their
# layers, so those nets cross the channel straight.
set supply [supply_near_edges 1.0]
foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> index
  set edge [expr {$index < 4 ? "north" : "south"}]
  set pairs {}
  foreach pin [block_pin_names $inst {tuple_tdata* tuple_tvalid tuple_tlast tuple_tready}] {
    lappend pairs tuple$index[string range $pin 5 end] $pin
  }
  for {set chain 0} {$chain < 24} {incr chain} {
    lappend pairs "scan_in\[[expr {24 * $index + $chain}]\]" "scan_in\[$chain\]"
    lappend pairs "scan_out\[[expr {24 * $index + $chain}]\]" "scan_out\[$chain\]"
  }
  place_ports_over_pins $inst $pairs $edge $supply
}

# Result ports on the east edge beside the output stage, which fills the east strip next
# to P3 from the north row's top down; APB ports just below them. Clock,
# reset and the top's own scan ports stand on the north edge over the centre column, the
# clock in the middle.
set step 0.096
set east_strip [expr {$width - [lindex $columns 3] - $part_width}]
set output_fill 0.5
set output_height [expr {[cell_area_of {^u_merge\.u_result_port\.}] / $output_fill / $east_strip}]
set north_row_top [expr {$north_row + $part_height}]
set output_box [list [expr {$width - $east_strip}] [expr {$north_row_top - $output_height}] $width $north_row_top]
set result_pins [port_names {result_tdata* result_tvalid result_tlast result_tready}]
place_pin_row $result_pins east [lindex $output_box 1] [lindex $output_box 3] {M4 M6} $supply
place_group_in output_stage {^(u_merge\.u_result_port\.|u_result_reset_sync\.)} $output_box
set apb_pins [port_names {pclk presetn paddr* psel penable pwrite pwdata* pstrb* prdata* pready pslverr irq}]
set apb_span [expr {0.25 * [llength $apb_pins]}]
place_pin_row $apb_pins east [expr {[lindex $output_box 1] - $apb_span}] [lindex $output_box 1] {M4 M6} $supply

set own_scan {}
for {set chain [lindex $scan_core_chains 0]} {$chain <= [lindex $scan_apb_chains 1]} {incr chain} {
  lappend own_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set centre_pins [concat rst_n scan_en test_mode $own_scan]
set centre_pins [linsert $centre_pins [expr {[llength $centre_pins] / 2}] clk]
set middle [expr {($centre_west + $centre_east) / 2}]
set centre_span [expr {[llength $centre_pins] * $step}]
place_pin_row $centre_pins north [expr {$middle - $centre_span / 2}] [expr {$middle + $centre_span / 2}] {M5 M3} \
  $supply

set settings [open [stage_dir floorplan]/settings.json w]
puts $settings [format {{"width_um": %.3f, "height_um": %.3f, "keepout": [%s], "channel_um": %.3f, "row_channel_um": %.3f, "north_channel_um": %.3f, "south_channel_um": %.3f, "centre_um": %.3f, "output_box": [%s]}} \
  $width $height [join $keepout ", "] $channel $row_channel $north_channel $south_channel $centre [join $output_box ", "]]
close $settings

swap_scan_flops scan_en

save_stage floorplan
