# Shared procedures of the flow

# Views of one corner, or of several for repair. Make exports the kit's file lists.
proc read_views {corners} {
  foreach lef [concat $::env(LEFS) $::block_lefs] {
    read_lef $lef
  }
  set several [expr {[llength $corners] > 1}]
  if {$several} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set libraries [dict get {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $corner]
    foreach lib [concat $::env($libraries) $::env(MACRO_LIBS) [dict get $::block_libs $corner]] {
      if {$several} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
  set_dont_use $::env(LAYOUT_DONT_USE)
}

# Once the tree is built, the SDC measures port budgets from the registers' mean clock
# arrival, so it is read again after every change of the tree.
proc read_constraints {period_ps {sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::sdc
  }
  set ::env(HHA_CORE_PERIOD_PS) $period_ps
  # Constraints of the mode read before would stay: its exceptions go first, as all of
  # ours start or end at ports or clocks.
  if {[llength [all_clocks]] > 0} {
    foreach side {-from -to} objects [list [concat [all_inputs] [all_clocks]] [concat [all_outputs] [all_clocks]]] {
      unset_path_exceptions $side $objects
    }
  }
  read_sdc $sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  read_wire_values
}

# Wire values for estimates. The platform prices clock wires at 51 ohm/um, but the tree
# is routed on M5 at 19. Without the extraction rules, estimates on global routes put
# several times the extracted load on short nets, so hold repaired on them failed once
# extracted. M8 and M9 have no resistance in the platform's values.
proc read_wire_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
  set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# Routed wires as sign-off reads them: the layout goes out as DEF and OpenROAD extracts
# it, since the router's own extraction leaves out the resistance of the vias (run 013).
proc extract_routed {spef} {
  set stem [file rootname $spef]
  write_def ${stem}_extract.def
  set ::env(EXTRACT_DEF) ${stem}_extract.def
  set ::env(EXTRACT_SPEF) $spef
  set ::env(EXTRACT_LEFS) [concat $::env(LEFS) $::block_lefs]
  exec {*}$::env(EXTRACTOR) -no_init -no_splash -exit flow/extract.tcl > ${stem}_extract.log 2>@1
  file delete ${stem}_extract.def
  read_spef $spef
}

# A partition's clock insertion delay as its view gives it: the mean of its shortest and
# longest clock tree paths, rising
proc view_insertion_delay {lib} {
  set channel [open $lib r]
  set view [read $channel]
  close $channel
  set delays {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+)}]
    if {![regexp $pattern $view -> value]} {
      error "$lib gives no $kind"
    }
    lappend delays $value
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2}]
}

# Mean clock arrival at the level's own registers, partitions' pins apart
proc top_register_mean {} {
  set sum 0.0
  set registers 0
  foreach pin [get_pins -hierarchical */CLK] {
    set arrival [get_property $pin arrival_max_rise]
    if {[regexp {^[0-9.]+$} $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr registers
    }
  }
  if {$registers == 0} {
    error "no register has a clock arrival"
  }
  return [expr {$sum / $registers}]
}

# The top's own registers against each partition's, whose mean is its clock pin plus the
# view's insertion delay
proc report_clock_means {file} {
  set inside [view_insertion_delay [dict get $::block_libs slow]]
  set top_mean [top_register_mean]
  set channel [open $file w]
  puts $channel [format "top registers %.1f ps, partition insertion delay %.1f ps (slow view)" $top_mean $inside]
  puts $channel [format "%-10s %9s %10s %9s" partition pin_ps registers offset_ps]
  foreach inst [instances_of hha_partition] {
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    set registers [expr {$arrival + $inside}]
    puts $channel [format "%-10s %9.1f %10.1f %+9.1f" [$inst getName] $arrival $registers [expr {$registers - $top_mean}]]
  }
  close $channel
}

proc stage_dir {stage} {
  set dir build/$::level/$stage
  file mkdir $dir
  return $dir
}

proc open_stage {stage {corners slow}} {
  read_views $corners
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

# Where all the pins of a macro line one edge, an M5 track runs through every pin, and
# wires from many pins meeting on it left the router with markers it never cleared. An
# obstruction on that layer over the pin column has each pin reached on its own M4 track.
proc block_pin_column {inst layer reach} {
  set left ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {$left eq "" || [$box xMin] < $left} {
      set left [$box xMin]
    }
    if {$left eq "" || ![info exists right] || [$box xMax] > $right} {
      set right [$box xMax]
    }
  }
  set box [$inst getBBox]
  odb::dbObstruction_create [ord::get_db_block] [[[ord::get_db] getTech] findLayer $layer] \
    [expr {$left - [dbu $reach]}] [$box yMin] [expr {$right + [dbu $reach]}] [$box yMax]
}

# The pin column obstructions only steer the router. Once it is done they go, since the
# supply straps that cross them would read as shorts to a later check.
proc remove_pin_column_blocks {layer} {
  set block [ord::get_db_block]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $layer} {
      continue
    }
    foreach macro $macros {
      if {[$box yMin] >= [$macro yMin] && [$box yMax] <= [$macro yMax]
          && [$box xMax] > [$macro xMin] && [$box xMin] < [$macro xMax]} {
        odb::dbObstruction_destroy $obstruction
        incr removed
        break
      }
    }
  }
  puts "pin column obstructions removed: $removed"
}

proc place_block {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Supply wires and vias within reach of the die's edges, as boxes in um by layer. Pins
# are placed after the grid and kept clear of these: a pin beside a strap's via stack
# breaks the spacing and end-of-line rules.
proc supply_near_edges {reach} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set inner [list [expr {[$die xMin] + [dbu $reach]}] [expr {[$die yMin] + [dbu $reach]}] \
    [expr {[$die xMax] - [dbu $reach]}] [expr {[$die yMax] - [dbu $reach]}]]
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMin] > [lindex $inner 0] && [$box yMin] > [lindex $inner 1]
            && [$box xMax] < [lindex $inner 2] && [$box yMax] < [lindex $inner 3]} {
          continue
        }
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        foreach layer $layers {
          dict lappend shapes $layer [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
      }
    }
  }
  return $shapes
}

# A pin's box on an edge, at a place along it
proc edge_pin_box {edge along layer depth} {
  set die [[ord::get_db_block] getDieArea]
  set half [expr {[um [[[[ord::get_db] getTech] findLayer $layer] getWidth]] / 2}]
  switch $edge {
    north { return [list [expr {$along - $half}] [expr {[um [$die yMax]] - $depth}] [expr {$along + $half}] [um [$die yMax]]] }
    south { return [list [expr {$along - $half}] [um [$die yMin]] [expr {$along + $half}] [expr {[um [$die yMin]] + $depth}]] }
    east  { return [list [expr {[um [$die xMax]] - $depth}] [expr {$along - $half}] [um [$die xMax]] [expr {$along + $half}]] }
    west  { return [list [um [$die xMin]] [expr {$along - $half}] [expr {[um [$die xMin]] + $depth}] [expr {$along + $half}]] }
  }
}

# The first place from along onwards, in steps of the layer's pitch, where the pin keeps
# a margin to every supply shape of its layer
proc clear_of_supply {edge along layer depth shapes} {
  set margin 0.05
  set pitch [um [[[[ord::get_db] getTech] findLayer $layer] getPitch]]
  if {![dict exists $shapes $layer]} {
    return $along
  }
  for {set step 0} {$step < 40} {incr step} {
    lassign [edge_pin_box $edge $along $layer $depth] x1 y1 x2 y2
    set clear 1
    foreach shape [dict get $shapes $layer] {
      lassign $shape left bottom right top
      if {$left < $x2 + $margin && $right > $x1 - $margin && $bottom < $y2 + $margin && $top > $y1 - $margin} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $along
    }
    set along [expr {$along + $pitch}]
  }
  error "no place clear of the supply for a pin on $layer near $along on the $edge edge"
}

proc place_edge_pin {port edge along layer depth} {
  lassign [edge_pin_box $edge $along $layer $depth] x1 y1 x2 y2
  place_pin -pin_name $port -layer $layer -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] -force_to_die_boundary
}

# Two lists merged in proportion, so that each spreads evenly over the result
proc interleave {first second} {
  set merged {}
  set taken 0
  foreach item $second index [lsearch -all $second *] {
    set due [expr {int(double($index + 1) * [llength $first] / [llength $second])}]
    while {$taken < $due} {
      lappend merged [lindex $first $taken]
      incr taken
    }
    lappend merged $item
  }
  return [concat $merged [lrange $first $taken end]]
}

# Pins spread evenly along one edge, in the order given, alternating over the layers.
# A pin moves on past supply shapes, and the pins after it on its layer keep their pitch.
proc place_pin_row {ports edge from to layers shapes} {
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / $count}]
  set depth 0.24
  set last {}
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$from + ($index + 0.5) * $step}]
    if {[dict exists $last $layer]} {
      set along [expr {max($along, [dict get $last $layer] + [llength $layers] * $step)}]
    }
    set along [clear_of_supply $edge $along $layer $depth $shapes]
    dict set last $layer $along
    place_edge_pin $port $edge $along $layer $depth
    incr index
  }
}

# Top ports on the die edge over the pins of a block, on the same layer. A port that
# meets the top's own supply shapes moves on past them, and so may the ports after it.
proc place_ports_over_pins {inst pairs edge shapes} {
  set depth 0.24
  set ports {}
  foreach {port pin} $pairs {
    set iterm [$inst findITerm $pin]
    set box [$iterm getBBox]
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
    lappend ports [list $port $layer [um [expr {([$box xMin] + [$box xMax]) / 2}]]]
  }
  set last {}
  foreach entry [lsort -real -index 2 $ports] {
    lassign $entry port layer along
    set gap [expr {2 * [um [[[[ord::get_db] getTech] findLayer $layer] getPitch]]}]
    if {[dict exists $last $layer]} {
      set along [expr {max($along, [dict get $last $layer] + $gap)}]
    }
    set along [clear_of_supply $edge $along $layer $depth $shapes]
    dict set last $layer $along
    place_edge_pin $port $edge $along $layer $depth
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
#
# Given the boxes that block wires (blocks), each chain instead starts at its flop nearest
# a die edge that a straight wire reaches, and its ports move onto that edge beside its
# first and last flops.
proc stitch_scan_chains {clock_port inputs outputs max_length avoid_last_patterns record {blocks {}}} {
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
    # The chain is a loop cut where its two ends lie nearest the edge, and never after a
    # flop that it may not end on.
    if {[llength $blocks] > 0} {
      set distances {}
      foreach inst $order {
        set reach [nearest_edge_reach {*}[lmap value [center_of $inst] {um $value}] $blocks]
        lappend distances [expr {$reach eq "" ? 1e9 : [lindex $reach 0]}]
      }
      set cut 0
      set least {}
      foreach inst $order distance $distances index [lsearch -all $order *] {
        set last [expr {$index == 0 ? [llength $order] - 1 : $index - 1}]
        set avoided 0
        foreach pattern $avoid_last_patterns {
          if {[string match $pattern [[lindex $order $last] getName]]} {
            set avoided 1
          }
        }
        set sum [expr {$distance + [lindex $distances $last]}]
        if {!$avoided && ($least eq "" || $sum < $least)} {
          set least $sum
          set cut $index
        }
      }
      set order [concat [lrange $order $cut end] [lrange $order 0 [expr {$cut - 1}]]]
    }

    # a chain never ends on a register that takes an asynchronous input
    for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
      set name [[lindex $order $index] getName]
      set avoided 0
      foreach pattern $avoid_last_patterns {
        if {[string match $pattern $name]} {
          set avoided 1
        }
      }
      if {!$avoided} {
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
    if {[llength $blocks] > 0} {
      move_port_beside [lindex $inputs $chain] [lindex $order 0] $blocks
      move_port_beside [lindex $outputs $chain] [lindex $order end] $blocks
    }
    puts $channel "[lindex $inputs $chain] [lindex $outputs $chain] [llength $order] inverting [join [lmap inst $order {$inst getName}] { }]"
  }
  close $channel
  remove_dead_ties
  puts "scan chains on $clock_port: $chains, $count flops"
}

# The die edge nearest a place that a straight wire reaches past every block (along a
# block's side counts as past it): distance, edge and place along the edge, or nothing
# where no edge is reached
proc nearest_edge_reach {x y blocks} {
  set die [[ord::get_db_block] getDieArea]
  set width [um [$die xMax]]
  set height [um [$die yMax]]
  set best {}
  foreach {edge distance along x1 y1 x2 y2} [list \
      north [expr {$height - $y}] $x $x $y $x $height \
      south $y $x $x 0 $x $y \
      west $x $y 0 $y $x $y \
      east [expr {$width - $x}] $y $x $y $width $y] {
    set clear 1
    foreach box $blocks {
      lassign $box left bottom right top
      if {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom} {
        set clear 0
        break
      }
    }
    if {$clear && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $edge $along]
    }
  }
  return $best
}

# A port onto the die edge nearest an instance, at the first place in steps of the
# layer's pitch, either way, that keeps clear of the supply and of every other pin
proc move_port_beside {port inst blocks} {
  set reach [nearest_edge_reach {*}[lmap value [center_of $inst] {um $value}] $blocks]
  if {$reach eq ""} {
    set reach [nearest_edge_reach {*}[lmap value [center_of $inst] {um $value}] {}]
    puts "[$inst getName]: no die edge is reached straight, so $port takes the nearest"
  }
  lassign $reach distance edge along
  set layer [dict get {north M5 south M5 west M4 east M4} $edge]
  set depth 0.24
  set margin 0.1
  set shapes [supply_near_edges 1.0]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getName] eq $port} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend shapes [[$box getTechLayer] getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
  set die [[ord::get_db_block] getDieArea]
  set limit [um [expr {$edge in {north south} ? [$die xMax] : [$die yMax]}]]
  set pitch [um [[[[ord::get_db] getTech] findLayer $layer] getPitch]]
  for {set step 0} {$step < 400} {incr step} {
    set place [expr {$along + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $pitch}]
    if {$place < 1.0 || $place > $limit - 1.0} {
      continue
    }
    lassign [edge_pin_box $edge $place $layer $depth] x1 y1 x2 y2
    set clear 1
    foreach shape [expr {[dict exists $shapes $layer] ? [dict get $shapes $layer] : {}}] {
      lassign $shape left bottom right top
      if {$left < $x2 + $margin && $right > $x1 - $margin && $bottom < $y2 + $margin && $top > $y1 - $margin} {
        set clear 0
        break
      }
    }
    if {$clear} {
      place_edge_pin $port $edge $place $layer $depth
      puts [format "%s on the %s edge at %.3f um, %.1f um from %s" $port $edge $place $distance [$inst getName]]
      return
    }
  }
  error "no free place for $port on the $edge edge near $along um"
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

# Clock tree

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]}]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm isClocked]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# The tree builder puts register files on a macro tree of their own, clocked well ahead
# of the registers they talk to. Their clock pins come off the clock before the tree is
# built, or, where a gate clocks nothing but register files, the gate's clock pin does.
# Returns {instance pin net ...} of what was taken off.
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set driver [net_driver $net]
      if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set only_blocks 1
        foreach load [clock_pins $net] {
          if {![[[$load getInst] getMaster] isBlock]} {
            set only_blocks 0
          }
        }
        if {$only_blocks} {
          set gate [$driver getInst]
          set iterm [$gate findITerm CLK]
          if {[$iterm getNet] eq "NULL"} {
            continue
          }
          move_next_to $gate [clock_pins $net]
          set net [$iterm getNet]
        }
      }
      lappend detached [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]
      $iterm disconnect
    }
  }
  puts "clock pins taken off the tree: [expr {[llength $detached] / 3}]"
  return $detached
}

# A gate that clocks only register files goes next to their clock pins, so its own wire
# stays short; legalizing later finds it a site outside the macros' halo.
proc move_next_to {inst pins} {
  set x 0
  set y 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $pins]
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}

# Nets of a tree that clock registers, reached from its root through buffers alone, so
# that no gate's enable comes between
proc register_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set clocks_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set next [output_net $inst]
        if {$next ne ""} {
          lappend nets $next
        }
      } elseif {[$iterm isClocked] && [is_register $inst]} {
        set clocks_registers 1
      }
    }
    if {$clocks_registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hangs what detach_macro_clocks took off on the tree one level above the leaf that
# stands nearest, through a cell of about a leaf buffer's delay: a buffer of the largest
# size for the register files' clock pins (25 fF each), or the gate itself sized up. They
# are then clocked with the registers around them.
proc attach_to_register_tree {detached buffer gate_master} {
  set block [ord::get_db_block]
  set leaves {}
  set count 0
  foreach {inst_name pin net_name} $detached {
    if {![dict exists $leaves $net_name]} {
      set found {}
      foreach net [register_leaves [$block findNet $net_name]] {
        lappend found $net {*}[center_of [[net_driver $net] getInst]]
      }
      dict set leaves $net_name $found
    }
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach {net net_x net_y} [dict get $leaves $net_name] {
      set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
      if {$best eq "" || $distance < $nearest} {
        set best $net
        set nearest $distance
      }
    }
    if {$best eq ""} {
      error "no register leaf under $net_name for $inst_name/$pin"
    }
    set parent [[[net_driver $best] getInst] findITerm A]
    $iterm connect [$parent getNet]
    if {[[$inst getMaster] isBlock]} {
      set pins [get_pins -of_objects [get_cells $inst_name] -filter "name == $pin"]
      insert_buffer -buffer_cell $buffer -load_pins $pins \
        -buffer_name clkmacro_$count -net_name clkmacro_$count
      incr count
    } else {
      $inst swapMaster [[ord::get_db] findMaster $gate_master]
    }
    puts [format "%s/%s above %s, %.1f um from its driver" $inst_name $pin [$best getName] [um $nearest]]
  }
}

# A clock net that reaches several registers with no buffer behind its port or gate gets
# one, since the tree builder leaves small clocks as they are.
proc buffer_bare_clocks {buffer} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set registers 0
    foreach iterm [clock_pins $net] {
      if {[is_register [$iterm getInst]]} {
        incr registers
      }
    }
    if {$registers < 2} {
      continue
    }
    set driver [net_driver $net]
    if {$driver ne "" && [is_buffer [$driver getInst]]} {
      continue
    }
    set name [$net getName]
    insert_buffer -net $name -buffer_cell $buffer -buffer_name clkbare_$count -net_name clkbare_$count
    puts "clock net $name of $registers registers got a buffer"
    incr count
  }
  return $count
}

# Reports

# Worst and total slack, setup and hold, at each corner loaded
proc report_corner_timing {stage {tag ""}} {
  set dir [stage_dir $stage]
  set channel [open $dir/timing$tag.txt w]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach {side check} {max setup min hold} {
      set wns [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      set tns [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
      puts [format "%s%s %s %s: WNS %.1f ps TNS %.1f ps" $stage $tag $corner $check $wns $tns]
      puts $channel [format "%s %s wns_ps %.1f tns_ps %.1f" $corner $check $wns $tns]
    }
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1 > $dir/setup_$corner$tag.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1 > $dir/hold_$corner$tag.rpt
  }
  close $channel
}

proc report_clock_tree {stage} {
  set dir [stage_dir $stage]
  report_clock_skew > $dir/skew.rpt
  report_clock_skew -hold >> $dir/skew.rpt
  report_clock_latency > $dir/latency.rpt
  foreach scene [sta::scenes] {
    report_clock_latency -scenes [$scene name] >> $dir/latency.rpt
  }
}

# What the flow check (scripts/check_flow.py) judges at the end of a level: nets without
# wire, the router's checker, untimed ends, macros, supplies and the slack of each mode
proc write_flow_checks {file modes} {
  set block [ord::get_db_block]
  set dir [file dirname $file]

  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }

  set channel [open $dir/drc.rpt r]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel

  set unconstrained {}
  foreach mode $modes {
    read_constraints $::core_period [dict get [list func $::sdc shift $::shift_sdc] $mode]
    check_setup -verbose -unconstrained_endpoints > $dir/unconstrained_$mode.rpt
    set channel [open $dir/unconstrained_$mode.rpt r]
    set report [read $channel]
    close $channel
    set count 0
    regexp {There (?:is|are) (\d+) unconstrained} $report -> count
    # An input port that drives nothing (paddr[1:0] of word addresses) is no endpoint.
    foreach line [split $report \n] {
      set name [string trim $line]
      set port [$block findBTerm $name]
      if {[string match "  *" $line] && $port ne "NULL" && [$port getIoType] eq "INPUT" && \
          [llength [[$port getNet] getITerms]] == 0} {
        incr count -1
      }
    }
    dict set unconstrained $mode $count
  }
  read_constraints $::core_period

  set die [$block getDieArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend macros "$name is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend macros "$name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
      lappend macros "$name is off the manufacturing grid"
    }
    foreach other $placed {
      set them [$other getBBox]
      if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        lappend macros "$name overlaps [$other getName]"
      }
    }
    lappend placed $inst
  }

  set supplies {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend supplies "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $dir/grid_$net.rpt} message]} {
      lappend supplies "$net: $message"
    }
  }

  set slack {}
  foreach mode $modes {
    set channel [open $dir/timing_$mode.txt r]
    foreach line [split [string trim [read $channel]] \n] {
      lassign $line corner check - wns
      dict set slack $check/$mode/$corner [expr {$wns / 1000.0}]
    }
    close $channel
  }

  set json [list "\"level\": \"$::level\""]
  lappend json "\"unrouted\": \[[join [lmap name [lrange $unrouted 0 99] {format {"%s"} [string map {\\ \\\\ \" \\\"} $name]}] {, }]\]"
  lappend json "\"unrouted_count\": [llength $unrouted]"
  lappend json "\"router_violations\": $violations"
  lappend json "\"unconstrained\": \{[join [lmap {mode count} $unconstrained {format {"%s": %d} $mode $count}] {, }]\}"
  lappend json "\"macros\": \[[join [lmap text $macros {format {"%s" } [string map {\\ \\\\ \" \\\"} $text]}] {, }]\]"
  lappend json "\"supplies\": \[[join [lmap text [lrange $supplies 0 99] {format {"%s"} [string map {\\ \\\\ \" \\\"} $text]}] {, }]\]"
  lappend json "\"supply_count\": [llength $supplies]"
  lappend json "\"slack_ns\": \{[join [lmap {item value} $slack {format {"%s": %.4f} $item $value}] {, }]\}"
  set channel [open $file w]
  puts $channel "\{[join $json ",\n "]\}"
  close $channel
}
