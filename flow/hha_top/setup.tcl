# hha_top settings
source flow/lib.tcl

set level hha_top
set sdc constraints/hha_top.func.sdc
set core_period 833.333
set block_lefs {build/hha_partition/abstract/hha_partition.lef}
set block_libs {}
foreach {role corner} {slow ss typical tt fast ff} {
  dict set block_libs $role build/hha_partition/abstract/hha_partition_$corner.lib
}

set min_layer M2
set max_layer M7
set tap_master TAPCELL_ASAP7_75t_L

# scan: chains 192 to 211 on core_clk, 212 to 215 on apb_clk
set scan_core_chains {192 211}
set scan_apb_chains {212 215}
set scan_length 400
set sync_first_stage *stage1*
