# Shared procedures of the flow

# views of one corner; make exports the kit's file lists
proc read_views {corner} {
  foreach lef [concat $::env(LEFS) $::block_lefs] {
    read_lef $lef
  }
  set libraries [dict get {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $corner]
  foreach lib [concat $::env($libraries) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  foreach lib [dict get $::block_libs $corner] {
    read_liberty $lib
  }
  set_dont_use $::env(LAYOUT_DONT_USE)
}

proc read_constraints {period_ps {sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::sdc
  }
  set ::env(HHA_CORE_PERIOD_PS) $period_ps
  read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc stage_dir {stage} {
  set dir build/$::level/$stage
  file mkdir $dir
  return $dir
}

proc open_stage {stage {corner slow}} {
  read_views $corner
  read_db [stage_dir $stage]/$stage.odb
  read_constraints $::core_period
  set_routing_layers -signal $::min_layer-$::max_layer -clock $::min_layer-$::max_layer
}

# The .odb is what make waits for, so it is written last.
proc save_stage {stage} {
  set dir [stage_dir $stage]
  write_def $dir/$stage.def
  write_verilog $dir/$stage.v
  write_db $dir/$stage.odb
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value grid} {
  return [expr {round(ceil($value / $grid - 1e-9)) * $grid}]
}

proc snap_down {value grid} {
  return [expr {round(floor($value / $grid + 1e-9)) * $grid}]
}

proc instances_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

# macros whose instance names match a pattern, sorted by name
proc blocks_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

# cell area of the netlist as it will stand after the scan swap
proc scanned_cell_area {} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# row area that placement can use, after macros and their halos have cut the rows
proc row_area {} {
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set area [expr {$area + [um [$box dx]] * [um [$box dy]]}]
  }
  return $area
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# cell area of the instances whose names match a regular expression
proc cell_area_of {pattern} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp -- $pattern [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

# Keeps the cells whose names match a regular expression in one or more boxes. The
# placer keeps every other cell out of them, so a box is sized to its group and no
# larger.
proc place_group_in {name pattern boxes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  if {[llength [lindex $boxes 0]] == 1} {
    set boxes [list $boxes]
  }
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp -- $pattern [$inst getName]]} {
      $region addInst $inst
      incr count
    }
  }
  set shown [lmap box $boxes {lmap value $box {format %.2f $value}}]
  puts [format "region %s: %d cells in %s" $name $count $shown]
}

proc place_block {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# pins spread evenly along one edge, in the order given, alternating over the layers
proc place_pin_row {ports edge from to layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / $count}]
  set depth 0.24
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      north { set location [list $along [expr {[um [$die yMax]] - $depth / 2}]] }
      south { set location [list $along [expr {[um [$die yMin]] + $depth / 2}]] }
      east  { set location [list [expr {[um [$die xMax]] - $depth / 2}] $along] }
      west  { set location [list [expr {[um [$die xMin]] + $depth / 2}] $along] }
    }
    set thin [um [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
    set size [expr {$edge in {north south} ? [list $thin $depth] : [list $depth $thin]}]
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Top ports on the die edge straight over the pins of a block, on the same layer
proc place_ports_over_pins {inst pairs edge} {
  set die [[ord::get_db_block] getDieArea]
  set depth 0.24
  set y [expr {$edge eq "north" ? [um [$die yMax]] - $depth / 2 : [um [$die yMin]] + $depth / 2}]
  foreach {port pin} $pairs {
    set iterm [$inst findITerm $pin]
    set box [$iterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    set thin [um [$layer getWidth]]
    place_pin -pin_name $port -layer [$layer getName] -location [list $x $y] -pin_size [list $thin $depth]
  }
}

# pin names of a block's master, in bit order
proc block_pin_names {inst patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[string match $pattern [$mterm getName]]} {
        lappend bits [$mterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# port names of a bus or scalars, in bit order
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      lappend bits [get_name $port]
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# Rows give way to a placement blockage, which tapcell does not cut them for.
proc cut_rows {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set box [list [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMax] <= [lindex $box 1] || [$bbox yMin] >= [lindex $box 3]
        || [$bbox xMax] <= [lindex $box 0] || [$bbox xMin] >= [lindex $box 2]} {
      continue
    }
    set site [$row getSite]
    set pitch [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set left [expr {([lindex $box 0] - [$bbox xMin]) / $pitch}]
    set right_start [expr {[$bbox xMin] + (([lindex $box 2] - [$bbox xMin] + $pitch - 1) / $pitch) * $pitch}]
    set right [expr {([$bbox xMax] - $right_start) / $pitch}]
    set x0 [$bbox xMin]
    set y0 [$bbox yMin]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site $x0 $y0 $orient $direction $left $pitch
    }
    if {$right > 0} {
      odb::dbRow_create $block ${name}_east $site $right_start $y0 $orient $direction $right $pitch
    }
  }
}

# Taps. Row pieces that tapcell leaves without a tap (short rows beside macros) get one at
# each end and every tap_step um, so every cell stays within 30 um of a tap.
proc insert_taps {master halo_x halo_y tap_step} {
  tapcell -distance $tap_step -tapcell_master $master -endcap_master $master \
    -halo_width_x $halo_x -halo_width_y $halo_y

  set block [ord::get_db_block]
  set tap_master [[ord::get_db] findMaster $master]
  set taps {}
  foreach inst [instances_of $master] {
    lappend taps [$inst getLocation]
  }
  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set covered 0
    foreach location $taps {
      if {[lindex $location 1] == $y && [lindex $location 0] >= [$box xMin] && [lindex $location 0] < [$box xMax]} {
        set covered 1
        break
      }
    }
    if {$covered} {
      continue
    }
    set site [[$row getSite] getWidth]
    set last [expr {[$box xMax] - [$tap_master getWidth]}]
    set spots [list [$box xMin]]
    for {set x [expr {[$box xMin] + [dbu $tap_step]}]} {$x < $last} {incr x [dbu $tap_step]} {
      lappend spots [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    }
    lappend spots [expr {[$box xMin] + (($last - [$box xMin]) / $site) * $site}]
    foreach x [lsort -unique -integer $spots] {
      set tap [odb::dbInst_create $block $tap_master "TAP_ROW_[$row getName]_$x"]
      $tap setOrient [$row getOrient]
      $tap setLocation $x $y
      $tap setPlacementStatus LOCKED
      incr added
    }
  }
  puts "taps added on short rows: $added"
}

# Scan

proc scan_twin {master} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_([LRS]+)$} $master -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

# Swaps every flop for its scan twin. Both store the complement (QN), so the data
# polarity is kept. Reset-synchronizer flops have an asynchronous clear, no twin, and stay.
proc swap_scan_flops {scan_enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set twin [scan_twin $master]
    if {$twin eq ""} {
      if {[string match {D[FHL][FL]*} $master]} {
        lappend kept "[$inst getName] ($master)"
      }
      continue
    }
    set name [$inst getName]
    set pins {}
    foreach term {D CLK QN} {
      dict set pins $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {term net} $pins {
      if {$net ne "NULL"} {
        [$scan findITerm $term] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  puts "scan flops: $swapped swapped, [llength $kept] flops and latches kept"
  foreach name $kept {
    puts "  not scanned: $name"
  }
  return $swapped
}

# driver of a net, or "" for a port or nothing
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input ""
    foreach name {CLK A} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net $input
  }
  return ""
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Stitches the scan flops of one clock into chains by location. The flops are cut into
# as many vertical strips of equal count as there are chains; each chain runs down the
# west half of its strip and back up the east half, so both ends come near the north
# edge. Every flop inverts (QN), which the chain record notes for the shift test.
proc stitch_scan_chains {clock_port inputs outputs max_length avoid_last_pattern record} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[clock_root [[$inst findITerm CLK] getNet]] ne $clock_port} {
      continue
    }
    lappend flops [list $inst {*}[center_of $inst]]
  }
  set chains [llength $inputs]
  set count [llength $flops]
  if {$count > $chains * $max_length} {
    error "$count flops on $clock_port do not fit $chains chains of $max_length"
  }

  set flops [lsort -integer -index 1 $flops]
  set channel [open $record a]
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {(($chain + 1) * $count) / $chains}]
    set strip [lrange $flops $start [expr {$end - 1}]]
    set start $end
    set half [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $strip $half end]]
    set order {}
    foreach entry [concat $down $up] {
      lappend order [lindex $entry 0]
    }

    # a chain never ends on the first stage of a synchronizer
    for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
      if {![string match $avoid_last_pattern [[lindex $order $index] getName]]} {
        break
      }
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    set previous [[$block findBTerm [lindex $inputs $chain]] getNet]
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_qn_[$inst getName]"]
        $qn connect $previous
      }
    }

    # the scan output joins the last flop's QN in place of the tie that the RTL left there
    set port [$block findBTerm [lindex $outputs $chain]]
    set old [$port getNet]
    set driver [net_driver $old]
    if {$driver ne ""} {
      odb::dbInst_destroy [$driver getInst]
    }
    $port disconnect
    $port connect $previous
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
    puts $channel "[lindex $inputs $chain] [lindex $outputs $chain] [llength $order] inverting [join [lmap inst $order {$inst getName}] { }]"
  }
  close $channel
  remove_dead_ties
  puts "scan chains on $clock_port: $chains, $count flops"
}

proc remove_dead_ties {} {
  foreach inst [instances_of TIE*] {
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        set net [$term getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $net
          break
        }
      }
    }
  }
}

# Timing at the placed parasitics estimate, at the level's period and at B0's
proc report_placed_timing {stage periods} {
  set dir [stage_dir $stage]
  foreach period $periods {
    read_constraints $period
    estimate_parasitics -placement
    set tag [format %.0f $period]
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1 > $dir/paths_$tag.rpt
    report_checks -path_delay max -group_path_count 200 -format end > $dir/ends_$tag.rpt
    set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
    set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
    puts [format "timing at %s ps: WNS %.1f ps TNS %.1f ps" $period $wns $tns]
    set channel [open $dir/timing_$tag.txt w]
    puts $channel [format "period_ps %s\nwns_ps %.1f\ntns_ps %.1f" $period $wns $tns]
    close $channel
  }
  read_constraints $::core_period
}

# What the flow did, for the floorplan check
proc write_level_settings {stage} {
  set dir [stage_dir $stage]
  set channel [open [stage_dir floorplan]/settings.json r]
  set floorplan [string trim [read $channel]]
  close $channel
  set channel [open $dir/settings.json w]
  puts $channel "\{\"level\": \"$::level\", \"signal_layers\": \[\"$::min_layer\", \"$::max_layer\"\],"
  puts $channel " \"floorplan\": $floorplan,"
  puts $channel " \"scan_chains\": \"$dir/scan_chains.txt\", \"scan_length\": $::scan_length\}"
  close $channel
}
