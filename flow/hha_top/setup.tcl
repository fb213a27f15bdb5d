# hha_top settings
source flow/lib.tcl

set level hha_top
set sdc constraints/hha_top.func.sdc
set shift_sdc constraints/hha_top.shift.sdc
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
# The transfer taps take tready, which rst_n drops at once, so a chain ends on neither.
set sync_first_stage {*stage1* *.transfer*}

# Clock trees of LVT buffers, skew held to half the port skew that sign-off allows and
# edges kept sharp for its 60 ps clock slew limit at the typical corner
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 20
set clock_max_slew 50
set hold_margin 10

# Delay buffers at the partition clock pins, from BUFx2 to BUFx8 in LVT or RVT
set step_buffers {}
foreach size {2 3 4 4f 5 6f 8} {
  foreach vt {L R} {
    lappend step_buffers BUFx${size}_ASAP7_75t_$vt
  }
}

# Setup repair keeps the logic and its pin order. Under the functional constraints a scan
# input is free, and pin swaps reordered the chains after stitching, which left chain 193
# ending on the transfer tap of channel 1.
set setup_repair_options {-skip_pin_swap}

# routing, which starts only with setup missed by a tenth of the period at most
set layer_adjustment 0.25
set route_miss_limit [expr {0.1 * $core_period}]
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
