# hha_partition settings
source flow/lib.tcl

set level hha_partition
set sdc constraints/hha_partition.func.sdc
set core_period 833.333
set block_lefs {}
set block_libs {slow {} typical {} fast {}}

set min_layer M2
set max_layer M6
set pin_layers_vertical {M5 M3}
set tap_master TAPCELL_ASAP7_75t_L

# scan
set scan_chains 24
set scan_length 400
set sync_first_stage *stage1*
