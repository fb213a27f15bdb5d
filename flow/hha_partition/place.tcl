# hha_partition placement: scan stitching, timing-driven placement, repair, legal placement
source flow/hha_partition/setup.tcl
open_stage floorplan
set dir [stage_dir place]

# A first placement for wire length alone gives the flops their places for stitching.
set density 0.70
global_placement -density $density

file delete $dir/scan_chains.txt
stitch_scan_chains clk [port_names scan_in*] [port_names scan_out*] $scan_length \
  $sync_first_stage $dir/scan_chains.txt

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
