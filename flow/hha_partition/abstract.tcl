# hha_partition views for the top from the routed partition, one corner a session so each
# keeps its own delays
source flow/hha_partition/setup.tcl
set corner $::env(FLOW_CORNER)
set role [dict get {ss slow tt typical ff fast} $corner]
set dir [stage_dir abstract]

read_views $role
read_db build/$level/final/$level.odb

# A driving cell on the clock port would be counted into every arc of the view.
set channel [open $sdc r]
set lines [split [read $channel] \n]
close $channel
set channel [open $dir/views.sdc w]
foreach line $lines {
  if {![string match *set_driving_cell* $line]} {
    puts $channel $line
  }
}
close $channel
set ::clock_tree_built 1
read_constraints $core_period $dir/views.sdc
read_spef build/$level/final/$level.spef
report_clock_latency > $dir/latency_$corner.rpt
report_check_types -max_slew -violators > $dir/slew_$corner.rpt

write_timing_model -library_name ${level}_$corner $dir/${level}_$corner.lib
# The abstract keeps the real shapes within 1 um of the edges, so the top reaches the pins
# beside the partition's own wires and straps, and blocks the rest of each layer.
if {$role eq "slow"} {
  write_abstract_lef -bloat_factor 0 -edge_detail 1.0 $dir/$level.lef
}
