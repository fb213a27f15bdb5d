# Static drop of the top's grid on the floorplan, before any cell is placed: the partitions
# draw their sign-off power (FLOW_PARTITION_MW each) through their M6 pins, and the grid is
# fed at the top's supply pins, its bump pads. The top's own cells, about 5% of the power,
# are left out. Per-layer resistances are the platform's wire values.
source flow/hha_top/setup.tcl
read_views typical
read_db build/$level/floorplan/floorplan.odb
read_wire_values
set dir [stage_dir ir_estimate]
set watts [expr {$::env(FLOW_PARTITION_MW) / 1000.0}]
foreach inst [instances_of hha_partition] {
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $dir/$net.voltage.csv
}
