# final views: database, DEF, netlist and parasitics, extracted timing in both modes
source flow/$::env(FLOW_LEVEL)/setup.tcl
set ::clock_tree_built 1
open_stage route {slow fast}
set dir [stage_dir final]

# The level's own changes on the routed database
if {[file exists flow/$level/final_eco.tcl]} {
  source flow/$level/final_eco.tcl
}

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_def $dir/$level.def
write_verilog $dir/$level.v
write_db $dir/$level.odb

extract_routed $dir/$level.spef
report_corner_timing final _func
report_clock_tree final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits_func.rpt

read_constraints $core_period $shift_sdc
report_corner_timing final _shift
read_constraints $core_period

drt::check_drc -output_file $dir/drc.rpt
report_wire_length -summary
report_design_area
report_cell_usage > $dir/cells.rpt
write_flow_checks $dir/checks.json {func shift}
