# B0 timing ECO round on a routed level
source flow/$::env(FLOW_LEVEL)/setup.tcl
set round $::env(B0_ROUND)
set b0_period $::env(B0_PERIOD_PS)
set change_limit 0.03
set slvt_limit 0.32

# Setup is repaired 20 ps past zero, since flat timing of the top reads the partitions'
# tuple inputs worse than the levels' own views do.
set setup_margin 20

set dir build/b0/$level/round$round
file mkdir $dir
if {$round == 1} {
  set from build/$level/final
} else {
  set from build/b0/$level/round[expr {$round - 1}]
}

# The top times the partition by the B0 partition's own views. Its database holds the A0
# abstract, so the B0 one must give the router the same pins and obstructions. Vt swaps
# change only the implant layers.
proc routing_shapes {lef} {
  set channel [open $lef r]
  set kept {}
  set implant 0
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*LAYER (\S+)} $line -> layer]} {
      set implant [regexp {VT[NP]$} $layer]
    } elseif {[regexp {^\s*(END|PIN|OBS|PORT)\M} $line]} {
      set implant 0
    }
    if {!$implant && ![string match #* $line]} {
      lappend kept $line
    }
  }
  close $channel
  return $kept
}

if {[info exists ::env(B0_BLOCK_VIEWS)] && $::env(B0_BLOCK_VIEWS) ne ""} {
  foreach lef $block_lefs {
    set b0_lef [file join $::env(B0_BLOCK_VIEWS) [file tail $lef]]
    if {[routing_shapes $lef] ne [routing_shapes $b0_lef]} {
      error "$b0_lef differs from $lef, which the database holds, on more than its implant layers"
    }
  }
  set block_lefs [lmap lef $block_lefs {file join $::env(B0_BLOCK_VIEWS) [file tail $lef]}]
  dict for {role lib} $block_libs {
    dict set block_libs $role [file join $::env(B0_BLOCK_VIEWS) [file tail $lib]]
  }
}

# views
set ::clock_tree_built 1
read_views {slow fast}
read_db $from/$level.odb

# The database brings its own cell LEFs, which A0 took without the SLVT cells, so
# their LEF is read after it. Liberty cells that had no master when the database came
# in are barred, so the bar comes off them again.
foreach lef $::env(B0_LEFS) {
  set library [file rootname [file tail $lef]]
  if {[[ord::get_db] findLib $library] eq "NULL"} {
    read_lef $lef
  }
}
set slvt_cells [get_lib_cells -quiet */*_ASAP7_75t_SL]
if {[llength $slvt_cells] == 0} {
  error "no SLVT cells among the views"
}
unset_dont_use $slvt_cells
set_dont_use $::env(LAYOUT_DONT_USE)

read_spef $from/$level.spef
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set block [ord::get_db_block]

# Fillers and taps carry no logic and are not counted.
proc logic_cell {inst} {
  set name [[$inst getMaster] getName]
  return [expr {![string match FILLER* $name] && ![string match TAPCELL* $name]}]
}

proc base_cell {master} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]
}

proc mode_timing {mode} {
  set lines {}
  foreach scene [sta::scenes] {
    foreach {side check} {max setup min hold} {
      lappend lines [list $mode [$scene name] $check \
        [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
  }
  return $lines
}

proc worst {side {scene ""}} {
  if {$scene eq ""} {
    return [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {sta::worst_slack_scene $scene $side}]]
  }
  return [sta::worst_slack_scene [sta::find_scene $scene] $side]
}

# masters at A0: the start's, but for what earlier rounds changed
set a0_masters {}
foreach inst [$block getInsts] {
  if {[logic_cell $inst]} {
    dict set a0_masters [$inst getName] [[$inst getMaster] getName]
  }
}
if {$round > 1} {
  set channel [open $from/changes.tsv r]
  foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
    lassign [split $line \t] name a0_master
    if {$a0_master eq "-"} {
      dict unset a0_masters $name
    } else {
      dict set a0_masters $name $a0_master
    }
  }
  close $channel
}
set a0_count [dict size $a0_masters]

# Changes against A0, by kind. A like cell of another Vt is a swap, a new instance a
# buffer (hold and setup repair add nothing else), any other master a resize.
proc changes_against {a0_masters} {
  set found {}
  set present {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![logic_cell $inst]} {
      continue
    }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set present $name 1
    if {![dict exists $a0_masters $name]} {
      lappend found [list $name - $master buffer]
    } elseif {[dict get $a0_masters $name] ne $master} {
      set before [dict get $a0_masters $name]
      set kind [expr {[base_cell $before] eq [base_cell $master] ? "vt_swap" : "resized"}]
      lappend found [list $name $before $master $kind]
    }
  }
  dict for {name master} $a0_masters {
    if {![dict exists $present $name]} {
      lappend found [list $name $master - removed]
    }
  }
  return $found
}

# timing at the start
set before {}
read_constraints $b0_period $shift_sdc
lappend before {*}[mode_timing shift]
read_constraints $b0_period
set before [concat [mode_timing func] $before]
foreach line $before {
  puts [format "before %s %s %s: WNS %.1f ps TNS %.1f ps" {*}$line]
}

# Registers, macros and the clock tree keep their cells and places.
set kept {}
foreach inst [get_cells *] {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      lappend kept $inst
      break
    }
  }
}
if {[llength $kept] == 0} {
  error "no clock tree cell found"
}
set clock_cells [llength $kept]
lappend kept {*}[all_registers -cells]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend kept [sta::db_inst_to_sta $inst]
  }
}
set kept_state {}
foreach inst $kept {
  set_dont_touch $inst
  set inst [sta::sta_to_db_inst $inst]
  dict set kept_state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "kept as they are: [dict size $kept_state] registers, macros and clock tree cells ($clock_cells in the tree)"

# Setup by Vt swap alone. Only SLVT cells may be chosen, so no cell slows down, and
# a swap to a like cell keeps the footprint and pins: the routing stays as it is.
set start_masters {}
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
set_dont_use [get_lib_cells {*/*_ASAP7_75t_L */*_ASAP7_75t_R}]
repair_timing -setup -sequence vt_swap -setup_margin $setup_margin
unset_dont_use [get_lib_cells {*/*_ASAP7_75t_L */*_ASAP7_75t_R}]
set_dont_use $::env(LAYOUT_DONT_USE)

# Setup repair pads the hold that its swaps break with new buffers, which have no place
# or wires yet. They go again below, and the routed hold repair puts back what is needed.
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_masters [$inst getName]]} {
    lappend added [$inst getName]
  }
}

# A swap to another cell of the same footprint goes to the like cell instead.
foreach inst [$block getInsts] {
  if {[$inst getName] in $added} {
    continue
  }
  set master [[$inst getMaster] getName]
  set was [dict get $start_masters [$inst getName]]
  if {$master ne $was && [base_cell $master] ne [base_cell $was]} {
    regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour
    set like [[ord::get_db] findMaster [base_cell $was]_ASAP7_75t_$flavour]
    if {$like eq "NULL"} {
      error "[$inst getName]: no like cell of $was in $flavour for $master"
    }
    $inst swapMaster $like
    puts "[$inst getName]: $was to [$like getName] in place of $master"
  }
}
puts [format "after Vt swap: setup %.1f ps at slow" [expr {[worst max slow] * 1e12}]]

# Sizing, then buffering, and hold in both modes, each only where timing still fails.
# These move cells and pins, so their nets are routed again.
set setup_short [expr {[worst max] < 0}]
read_constraints $b0_period $shift_sdc
set hold_short [expr {[worst min] < 0}]
read_constraints $b0_period
set hold_short [expr {$hold_short || [worst min] < 0}]
set rerouted 0
if {$setup_short || $hold_short || [llength $added] > 0} {
  remove_fillers
  set_global_routing_layer_adjustment $min_layer-$max_layer $layer_adjustment
  global_route -start_incremental
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }

  # The Vt swap's buffers go, and the nets that they drove join their inputs.
  set joined {}
  foreach name $added {
    set inst [$block findInst $name]
    set input NULL
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || $input eq "NULL" || $output eq "NULL"} {
      error "$name, added by the Vt swap, is not a buffer that can be taken out"
    }
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if {$load ne $inst} {
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input
        $load setDoNotTouch $held
      }
    }
    foreach bterm [$output getBTerms] {
      $bterm disconnect
      $bterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    dict set joined [$input getName] $input
  }
  if {[llength $added] > 0} {
    puts "buffers of the Vt swap taken out: $added"
  }

  if {$setup_short} {
    repair_timing -setup -sequence sizeup -setup_margin $setup_margin
  }
  if {[worst max] < 0} {
    repair_timing -setup -sequence buffer -setup_margin $setup_margin
  }
  foreach sdc [list $shift_sdc $sdc] {
    read_constraints $b0_period $sdc
    if {[worst min] < 0} {
      repair_timing -hold -hold_margin $hold_margin
    }
  }

  # Only new and resized cells move, so the rest keep their wires.
  set moving {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
      lappend moving $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name]} {
      $inst setPlacementStatus [lindex [dict get $placed $name] 1]
    }
  }
  check_placement

  set nets $joined
  foreach inst $moving {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "cells placed again: [llength $moving], nets routed again: [dict size $nets]"
  set rerouted [dict size $nets]
  global_route -end_incremental
  detailed_route -output_drc $dir/route_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer
  filler_placement [concat $fillers FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL]
  global_connect
}

# limits of the round
set changes [changes_against $a0_masters]
set share [expr {double([llength $changes]) / $a0_count}]
set kinds {vt_swap 0 resized 0 buffer 0 removed 0}
foreach change $changes {
  dict incr kinds [lindex $change 3]
}
puts [format "changed against A0: %d of %d instances (%.2f%%): %s" [llength $changes] $a0_count [expr {100 * $share}] $kinds]
if {$share > $change_limit} {
  error [format "%d changed instances are %.2f%% of A0's %d, over the %.0f%% that B0 may change" \
    [llength $changes] [expr {100 * $share}] $a0_count [expr {100 * $change_limit}]]
}

dict for {name state} $kept_state {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$name is gone"
  }
  if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $state} {
    error "$name changed: [lindex $state 0] at [lindex $state 1] is now [[$inst getMaster] getName] at [$inst getLocation]"
  }
}

set flavours {L 0 R 0 SL 0}
set logic_flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
    if {[logic_cell $inst]} {
      dict incr logic_flavours $flavour
    }
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
set logic_cells [tcl::mathop::+ {*}[dict values $logic_flavours]]
set slvt_share [expr {double([dict get $logic_flavours SL]) / $logic_cells}]
if {$slvt_share > $slvt_limit} {
  error [format "SLVT is %.1f%% of the cells, over %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
}

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_def $dir/$level.def
write_verilog $dir/$level.v
write_db $dir/$level.odb
set channel [open $dir/changes.tsv w]
puts $channel "instance\ta0_master\tb0_master\tkind"
foreach change [lsort -index 0 $changes] {
  puts $channel [join $change \t]
}
close $channel

# The extraction reads the layout with the SLVT cells' LEF too.
set block_lefs [concat $block_lefs $::env(B0_LEFS)]
extract_routed $dir/$level.spef

# timing after the round, in both modes
set after {}
foreach mode {func shift} sdc [list $sdc $shift_sdc] {
  read_constraints $b0_period $sdc
  set channel [open $dir/timing_$mode.txt w]
  foreach line [mode_timing $mode] {
    lassign $line - corner check wns tns
    puts $channel [format "%s %s wns_ps %.1f tns_ps %.1f" $corner $check $wns $tns]
    lappend after $line
  }
  close $channel
  foreach scene [sta::scenes] {
    set corner [$scene name]
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1 > $dir/setup_${corner}_$mode.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1 > $dir/hold_${corner}_$mode.rpt
  }
}
read_constraints $b0_period
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits_func.rpt

drt::check_drc -output_file $dir/drc.rpt
set channel [open $dir/drc.rpt r]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel

set channel [open $dir/report.txt w]
puts $channel "level $level round $round from $from period_ps $b0_period setup_margin_ps $setup_margin"
foreach {tag lines} [list before $before after $after] {
  foreach line $lines {
    puts $channel [format "%s %s %s %s wns_ps %.1f tns_ps %.1f" $tag {*}$line]
  }
}
dict for {kind count} $kinds {
  puts $channel "changed $kind $count"
}
puts $channel [format "changed total %d of %d A0 instances (%.2f%%, limit %.0f%%)" \
  [llength $changes] $a0_count [expr {100 * $share}] [expr {100 * $change_limit}]]
puts $channel [format "slvt %d of %d cells without fillers and taps (%.2f%%), of %d cells in all (%.2f%%), limit %.0f%%" \
  [dict get $logic_flavours SL] $logic_cells [expr {100 * $slvt_share}] \
  $cells [expr {100.0 * [dict get $flavours SL] / $cells}] [expr {100 * $slvt_limit}]]
puts $channel "kept [dict size $kept_state] registers, macros and clock tree cells ($clock_cells in the tree)"
puts $channel "nets_rerouted $rerouted"
puts $channel "router_violations $violations"
close $channel
