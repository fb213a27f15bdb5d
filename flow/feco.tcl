# Functional ECO on a routed top: the changed registers' new fan-in, placed and routed
source flow/$::env(FLOW_LEVEL)/setup.tcl

set from $::env(ECO_FROM)
set dir $::env(ECO_DIR)
set period $::env(ECO_PERIOD_PS)
file mkdir $dir

# views of the revision's partition, whose routing shapes are A0's
if {[info exists ::env(ECO_BLOCK_VIEWS)] && $::env(ECO_BLOCK_VIEWS) ne ""} {
  set block_lefs [lmap lef $block_lefs {file join $::env(ECO_BLOCK_VIEWS) [file tail $lef]}]
  dict for {role lib} $block_libs {
    dict set block_libs $role [file join $::env(ECO_BLOCK_VIEWS) [file tail $lib]]
  }
}

set ::clock_tree_built 1
read_views {slow fast}
read_db $from/$level.odb

# A start with SLVT cells needs their LEF, which the database was read without.
set extra_lefs {}
if {[info exists ::env(ECO_EXTRA_LEFS)]} {
  set extra_lefs $::env(ECO_EXTRA_LEFS)
}
foreach lef $extra_lefs {
  if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
    read_lef $lef
  }
}
set_dont_use $::env(LAYOUT_DONT_USE)
read_spef $from/$level.spef
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set block [ord::get_db_block]

proc logic_cell {inst} {
  set name [[$inst getMaster] getName]
  return [expr {![string match FILLER* $name] && ![string match TAPCELL* $name]}]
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

proc worst {side} {
  return [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {sta::worst_slack_scene $scene $side}]]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name in the database"
  }
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# timing at the start
set before {}
read_constraints $period $shift_sdc
lappend before {*}[mode_timing shift]
read_constraints $period
set before [concat [mode_timing func] $before]
foreach line $before {
  puts [format "before %s %s %s: WNS %.1f ps TNS %.1f ps" {*}$line]
}

set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

remove_fillers
set_global_routing_layer_adjustment $min_layer-$max_layer $layer_adjustment
global_route -start_incremental

# signals that the new logic reads, by register pin or by port
source $::env(ECO_PATCH)
set signals {}
set touched {}
dict for {name leaf} [dict get $patch leaves] {
  switch [dict get $leaf kind] {
    pin {
      set inst [find_inst [dict get $leaf instance]]
      set net [[$inst findITerm [dict get $leaf pin]] getNet]
    }
    port {
      # A buffered input port is read after its buffer, which keeps the port's single load.
      set net [[$block findBTerm [dict get $leaf name]] getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [output_net [[lindex $loads 0] getInst]]
      }
    }
    net {
      set net [$block findNet [dict get $leaf name]]
    }
    default {
      error "leaf $name of kind [dict get $leaf kind] is not handled"
    }
  }
  if {$net eq "NULL"} {
    error "leaf $name has no net in the database"
  }
  dict set signals $name $net
  dict set touched [$net getName] $net
}

# new cells and nets
proc patch_net {reference} {
  if {[dict exists $reference leaf]} {
    return [dict get $::signals [dict get $reference leaf]]
  }
  set name [dict get $reference new]
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

set added {}
foreach cell [dict get $patch cells] {
  set master [[ord::get_db] findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  dict for {pin reference} [dict get $cell pins] {
    set net [patch_net $reference]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
  lappend added $inst
}

# the registers take the new logic, and what fed them alone goes
set removed {}
set orphans {}
foreach register [dict get $patch registers] {
  set inst [find_inst [dict get $register instance]]
  set iterm [$inst findITerm [dict get $register pin]]
  set old [$iterm getNet]
  set net [patch_net $register]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
  dict set touched [$net getName] $net
  lappend orphans $old
}
while {[llength $orphans] > 0} {
  set net [lindex $orphans 0]
  set orphans [lrange $orphans 1 end]
  if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] > 0} {
    dict set touched [$net getName] $net
    continue
  }
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  foreach iterm $drivers {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} {
      continue
    }
    if {[llength [lmap other [$inst getITerms] {expr {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $net ? 1 : [continue]}}]] > 0} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend orphans [$input getNet]
      }
    }
    lappend removed [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
  }
  dict unset touched [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  odb::dbNet_destroy $net
}
puts "cells added: [llength $added], removed: [llength $removed]"

# New cells start on the register that they feed and are legalized into free sites; the
# rest stay locked where they are.
set anchor [find_inst [dict get [lindex [dict get $patch registers] 0] instance]]
lassign [$anchor getLocation] anchor_x anchor_y
foreach inst $added {
  $inst setLocation $anchor_x $anchor_y
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[$inst getName] ni [lmap added_inst $added {$added_inst getName}] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    $inst setPlacementStatus [lindex [dict get $start $name] 2]
  }
}
check_placement

# only the nets that the patch touched are routed again
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets routed again: [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $dir/route_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer
# Rows of SLVT cells take SLVT fillers beside them.
if {[[ord::get_db] findMaster FILLER_ASAP7_75t_SL] ne "NULL"} {
  lappend fillers FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
filler_placement $fillers
global_connect

# what changed against the start
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![logic_cell $inst] || ![dict exists $start $name]} {
    continue
  }
  lassign [dict get $start $name] master location
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[$inst getLocation] ne $location} {
    incr moved
    puts "moved: $name"
  }
}

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_def $dir/$level.def
write_verilog $dir/$level.v
write_db $dir/$level.odb
set block_lefs [concat $block_lefs $extra_lefs]
extract_routed $dir/$level.spef

set channel [open $dir/removed.txt w]
foreach entry [lsort -index 0 $removed] {
  puts $channel [join $entry \t]
}
close $channel
set channel [open $dir/added.txt w]
foreach inst $added {
  puts $channel "[$inst getName]\t[[$inst getMaster] getName]"
}
close $channel
set channel [open $dir/rerouted.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

# timing after, in both modes
set after {}
foreach mode {func shift} mode_sdc [list $sdc $shift_sdc] {
  read_constraints $period $mode_sdc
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
read_constraints $period
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits_func.rpt
report_checks -through [lindex [lmap inst $added {$inst getName}] 0] -path_delay max > $dir/eco_path_setup.rpt

drt::check_drc -output_file $dir/drc.rpt
set channel [open $dir/drc.rpt r]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel

set channel [open $dir/report.txt w]
puts $channel "level $level from $from period_ps $period"
foreach {tag lines} [list before $before after $after] {
  foreach line $lines {
    puts $channel [format "%s %s %s %s wns_ps %.1f tns_ps %.1f" $tag {*}$line]
  }
}
puts $channel "cells_added [llength $added]"
puts $channel "cells_removed [llength $removed]"
puts $channel "cells_resized $resized"
puts $channel "cells_moved $moved"
puts $channel "nets_rerouted [dict size $touched]"
puts $channel "router_violations $violations"
close $channel
