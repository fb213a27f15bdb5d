# detailed route, antennas and fillers
source flow/$::env(FLOW_LEVEL)/setup.tcl
set ::clock_tree_built 1
open_stage grt {slow fast}
set dir [stage_dir route]

read_guides [stage_dir grt]/route.guide
detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer

# The kit's LEF has no antenna rules, so this should find nothing.
if {[check_antennas -report_file $dir/antennas.rpt] > 0} {
  repair_antennas
  detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer
}

# Routed timing and its ECO rounds. The level's own changes come first (at the top, the
# partition clock trim). Hold that was met on estimated wires can fail on the routed ones,
# in either mode, so a round repairs hold on the extracted wires in each mode that misses,
# and the router mends what the round touched. The next round reads the result.
# Sign-off's hold on the routed partition agreed with this extraction's to 0.1 ps
# (run 013), so a round repairs hold below 3 ps.
set routed_hold_floor 3
for {set round 1} {$round <= 2} {incr round} {
  extract_routed $dir/route_$round.spef
  report_corner_timing route _extracted$round
  global_route -start_incremental
  set moved {}
  if {$round == 1 && [file exists flow/$level/route_eco.tcl]} {
    source flow/$level/route_eco.tcl
  }
  set repaired 0
  foreach mode_sdc [list $sdc $shift_sdc] {
    read_constraints $core_period $mode_sdc
    set hold [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {sta::worst_slack_scene $scene min}]]
    if {$hold * 1e12 < $routed_hold_floor} {
      repair_timing -hold -hold_margin $hold_margin
      set repaired 1
    }
  }
  read_constraints $core_period
  if {!$repaired && [llength $moved] == 0} {
    global_route -end_incremental
    break
  }
  detailed_placement
  foreach net [lsort -unique $moved] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer
}

remove_pin_column_blocks M5

filler_placement $fillers
global_connect
check_placement

report_wire_length -summary
report_design_area
report_cell_usage > $dir/cells.rpt
save_stage route
