# Synthesis of one level for gatesyn; the make include passes the settings in the environment

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT_DIR]
file mkdir $out

set_thread_count [setting SYNTH_THREADS 4]

# libraries: the first sets the units, macros come last
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
read_lef [setting SYNTH_LEFS]
set_dont_use [setting SYNTH_DONT_USE]

# registers pair with the RTL by name and keep the stored polarity, so the rtl check can follow them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set boxes {}
foreach box [setting SYNTH_BLACKBOXES] {
  lappend boxes -blackbox $box
}
read_rtl -top $top -ignore_assertions {*}$boxes [setting SYNTH_FILES]

# hierarchy that placement groups by
set kept [setting SYNTH_KEEP_MODULES]
if {$kept ne ""} {
  set_keep_hierarchy $kept
}

read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

synthesize -effort [setting SYNTH_EFFORT medium]

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$top.v
