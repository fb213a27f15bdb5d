# Routed timing of a level at the B0 period, on its final database and parasitics
source flow/$::env(FLOW_LEVEL)/setup.tcl
set ::clock_tree_built 1
read_views {slow fast}
read_db build/$level/final/$level.odb
read_spef build/$level/final/$level.spef
read_constraints 800
report_corner_timing final _800
