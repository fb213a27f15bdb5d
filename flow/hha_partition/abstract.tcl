# hha_partition views for the top, one corner a session so each keeps its own delays
source flow/hha_partition/setup.tcl
set corner $::env(FLOW_CORNER)
set role [dict get {ss slow tt typical ff fast} $corner]
set dir [stage_dir abstract]

read_views $role
read_db build/$level/place/place.odb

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
read_constraints $core_period $dir/views.sdc
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner $dir/${level}_$corner.lib
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $dir/$level.lef
}
