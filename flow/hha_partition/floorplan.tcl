# hha_partition floorplan: outline, macros, pins, taps, power grid, scan flops
source flow/hha_partition/setup.tcl

read_views slow
read_verilog build/$level/synth/$level.v
link_design $level
read_constraints $core_period

# The payload memories are 64x64 up to K = 64 and 128x64 above, so macros are found by
# their place in the hierarchy.
set banks [blocks_named *u_sketch*]
set payloads [blocks_named *u_payload*]
set bank_width [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $banks 0] getMaster] getHeight]]
set payload_width [um [[[lindex $payloads 0] getMaster] getWidth]]
set payload_height [um [[[lindex $payloads 0] getMaster] getHeight]]

# Outline. Standard cells (as scan flops) fill 62% of the rows that macros and halos
# leave. The shape is chosen so that the top, four partitions wide and two high with
# its channels and centre column, comes out at 1.6:1:
#   4 W + 2 channel + 2 edge strip + centre = 1.6 (2 H + north channel + row channel)
set utilization 0.62
set halo 2.16
set strip 10.8
set channel 12.0
set margin 11.0
set centre 90.0
set top_ratio 1.6
set cell_area [scanned_cell_area]
set blocked [expr {2 * ($bank_width + $halo) * (4 * $bank_height + $halo) \
                 + (2 * $payload_width + 2 * $halo) * ($payload_height + 2 * $halo)}]
set needed [expr {$cell_area / $utilization + $blocked}]
set offset [expr {(2 * $channel + 2 * $margin + $centre - $top_ratio * 2 * $channel) / 4}]
set slope [expr {$top_ratio * 2 / 4}]
set height [expr {($offset + sqrt($offset ** 2 + 4 * $slope * $needed)) / (2 * $slope)}]
set least_height [expr {4 * $bank_height + 2 * $halo + 2.16}]
if {$height < $least_height} {
  set height $least_height
}
set height [snap $height 0.54]
set width [snap [expr {$needed / $height}] 0.432]
puts [format "outline %.3f x %.3f um for %.0f um2 of cells (%.0f um2 blocked by macros and halos)" \
  $width $height $cell_area $blocked]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# Sketch banks in two columns of four against the east and west edges, hung from the
# north edge, with their M4 pin edge facing the logic: the west column is mirrored.
# Each sketch row keeps its two banks together in one column. Macros sit on a 2.16 um
# grid in y, where rows and the M4 tracks at their pins meet, and on sites in x.
# Banks stand 0.144 um apart, three M4 pitches, so the obstructions of neighbours do not
# touch and their pins stay on the tracks.
set bank_gap 0.144
set column_bottom [snap_down [expr {$height - 4 * $bank_height - 3 * $bank_gap}] 2.16]
set east_column [snap_down [expr {$width - $bank_width}] 0.054]
foreach inst [lrange $banks 0 3] slot {3 2 1 0} {
  place_block $inst 0 [expr {$column_bottom + $slot * ($bank_height + $bank_gap)}] MY
}
foreach inst [lrange $banks 4 7] slot {3 2 1 0} {
  place_block $inst $east_column [expr {$column_bottom + $slot * ($bank_height + $bank_gap)}] R0
}

# Payload memories back to back in the middle, just above the strip of rows that holds
# the merge pins' registers, each with its pins facing its own update logic. A gap of two
# sites keeps their obstructions on M1 to M3 apart by more than the spacing rule.
set middle [expr {$width / 2}]
set payload_gap 0.108
set payload_west [snap_down [expr {$middle - $payload_width - $payload_gap / 2}] 0.054]
place_block [lindex $payloads 0] $payload_west $strip R0
place_block [lindex $payloads 1] [snap [expr {$payload_west + $payload_width + $payload_gap}] 0.054] $strip MY

# taps, every 25 um, and on short rows beside macros
insert_taps $tap_master $halo $halo 25

source flow/hha_partition/pdn.tcl

foreach inst [concat $banks $payloads] {
  block_pin_column $inst M5 0.06
}

# Pins, after the grid so they keep clear of its straps. Tuple and scan face the die edge
# (north); the merge interface and the clock face the row channel (south), spread over
# the whole edge with inputs and outputs interleaved, so that the top's logic for them
# spreads along the channel.
set north_pins [port_names {tuple_tdata* tuple_tvalid tuple_tlast tuple_tready scan_en test_mode}]
set scan_west {}
set scan_east {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set side [expr {$chain < $scan_chains / 2 ? "scan_west" : "scan_east"}]
  lappend $side "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set inputs [port_names {probe_valid probe_key* walk_valid walk_index* ctrl_* rst_n}]
set outputs [port_names {status_* walk_rvalid walk_entry_valid walk_key* probe_rvalid probe_hit probe_count* probe_error* probe_sum*}]
set south_pins [interleave $inputs $outputs]
set south_pins [linsert $south_pins [expr {[llength $south_pins] / 2}] clk]

set supply [supply_near_edges 1.0]
set inner_west [expr {$bank_width + $halo}]
set inner_east [expr {$width - $bank_width - $halo}]
# Pins that step past the straps push the rest along, so the row leaves room at its end.
place_pin_row $south_pins south $halo [expr {$width - 3 * $halo}] $pin_layers_vertical $supply
set tuple_span [expr {0.6 * ($inner_east - $inner_west)}]
place_pin_row $north_pins north [expr {$middle - $tuple_span / 2}] [expr {$middle + $tuple_span / 2}] \
  $pin_layers_vertical $supply
place_pin_row $scan_west north $inner_west [expr {$middle - $tuple_span / 2 - 1}] $pin_layers_vertical $supply
place_pin_row $scan_east north [expr {$middle + $tuple_span / 2 + 1}] $inner_east $pin_layers_vertical $supply

# Utilization as the rows stand
set rows [row_area]
puts [format "rows %.0f um2, cells %.0f um2, utilization %.3f" $rows $cell_area [expr {$cell_area / $rows}]]
set settings [open [stage_dir floorplan]/settings.json w]
puts $settings [format {{"utilization_target": %.3f, "cell_area_um2": %.1f, "row_area_um2": %.1f, "width_um": %.3f, "height_um": %.3f, "halo_um": %.3f}} \
  $utilization $cell_area $rows $width $height $halo]
close $settings

swap_scan_flops scan_en

save_stage floorplan
