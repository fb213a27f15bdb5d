# Timing of a level with its blocks' routed netlists and parasitics in place, one corner and one mode
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set dir [file dirname $report]
file mkdir $dir

# views
foreach lef $::env(LEFS) {
  read_lef $lef
}
set libraries [dict get {slow SLOW_LIBS fast FAST_LIBS} $corner]
foreach lib [concat $::env($libraries) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# netlists, linked with their hierarchy so that each block's parasitics find it
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(FLAT_TOP)

# Every block instance must be a module of the block's netlist that holds cells. The
# hierarchical link gives each instance a copy of the module of its own name
# (hha_partition_u_part1).
set block $::env(FLAT_BLOCK)
set block_cells {}
foreach inst $::env(FLAT_INSTANCES) {
  set cell [get_cells -quiet $inst]
  if {$cell eq ""} {
    error "flat: no instance $inst in $::env(FLAT_TOP)"
  }
  set module [get_property $cell ref_name]
  if {![get_property $cell is_hierarchical] || ($module ne $block && ![string match ${block}_* $module])} {
    error "flat: $inst is not linked to the netlist of $block"
  }
  dict set block_cells $inst 0
}
set cells 0
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr physical
    continue
  }
  incr cells
  set head [lindex [split [$inst getName] /] 0]
  if {[dict exists $block_cells $head]} {
    dict incr block_cells $head
  }
}
dict for {inst count} $block_cells {
  if {$count == 0} {
    error "flat: $inst holds no cells"
  }
}

# parasitics of each level
read_spef $::env(FLAT_SPEF)
foreach inst $::env(FLAT_INSTANCES) {
  read_spef -path $inst $::env(FLAT_BLOCK_SPEF)
}

# The adders' carry outputs that nothing loads have no parasitics, so only drivers with
# loads count as missing.
proc has_loads {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $outputs] > 0}]
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set counts {}
set missing {}
set kind ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count found]} {
    set kind [expr {$found eq "unannotated" ? "unannotated" : "partial"}]
    dict set counts $kind $count
  } elseif {$kind ne "" && [string trim $line] ne "" && [has_loads [string trim $line]]} {
    dict lappend missing $kind [string trim $line]
  }
}
if {[dict size $counts] != 2} {
  error "flat: report_parasitic_annotation said neither count:\n$annotation"
}

# constraints, on the built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# reports
set channel [open $report w]
puts $channel "== design"
puts $channel "top $::env(FLAT_TOP)"
puts $channel "corner $corner"
puts $channel "sdc $::env(FLAT_SDC)"
puts $channel "cells $cells"
puts $channel "fillers_and_taps $physical"
dict for {inst count} $block_cells {
  puts $channel "block $inst $count"
}
foreach clock [all_clocks] {
  puts $channel [format "clock %s period_ps %.3f" [get_name $clock] [get_property $clock period]]
}

# The port budgets are set against the register nearest the clock's mean arrival, which
# here is taken over the partitions' registers as well, so the pin is written down.
foreach clock [all_clocks] {
  if {[info commands at_mean_arrival] ne "" && [info commands mean_clock_arrival] ne ""} {
    set words [at_mean_arrival [get_name $clock]]
    set at [lsearch -exact $words -reference_pin]
    if {$at >= 0} {
      puts $channel [format "reference %s %s mean_ps %.2f" [get_name $clock] \
        [get_full_name [lindex $words $at+1]] [mean_clock_arrival [get_name $clock]]]
    }
  }
}

# Mean clock arrival of the top's own registers and of each partition's, side by side
set means {}
foreach pin [get_pins -hierarchical */CLK] {
  set arrival [get_property $pin arrival_max_rise]
  if {![regexp {^[0-9.]+$} $arrival]} {
    continue
  }
  set group top
  regexp {^([^/]+)/.*/} [get_full_name $pin] -> group
  set key [list [get_name [get_property $pin clocks]] $group]
  if {![dict exists $means $key]} {
    dict set means $key {0.0 0}
  }
  lassign [dict get $means $key] sum count
  dict set means $key [list [expr {$sum + $arrival}] [expr {$count + 1}]]
}
foreach key [lsort [dict keys $means]] {
  lassign [dict get $means $key] sum count
  puts $channel [format "register_mean %s %s mean_ps %.2f registers %d" {*}$key [expr {$sum / $count}] $count]
}

puts $channel "== annotation"
foreach kind {unannotated partial} {
  set loaded [expr {[dict exists $missing $kind] ? [dict get $missing $kind] : {}}]
  puts $channel "$kind drivers [dict get $counts $kind] with_loads [llength $loaded]"
  foreach name [lrange $loaded 0 19] {
    puts $channel "  $name"
  }
}

puts $channel "== timing"
foreach {side check} {max setup min hold} {
  set wns [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  puts $channel [format "%s wns_ps %.2f tns_ps %.2f" $check $wns $tns]
}
close $channel

foreach {side check} {max setup min hold} {
  report_checks -path_delay $side -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $dir/$check.rpt
  report_checks -path_delay $side -group_path_count 20 -sort_by_slack -format json > $dir/$check.json
}

proc begin_section {report name} {
  set channel [open $report a]
  puts $channel "== $name"
  close $channel
}

begin_section $report skew
report_clock_skew -digits 2 >> $report
report_clock_skew -hold -digits 2 >> $report

begin_section $report latency
report_clock_latency -digits 2 >> $report

begin_section $report end
