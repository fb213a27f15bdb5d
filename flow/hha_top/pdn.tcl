# hha_top power grid: rails and straps in the channels, M7 over the partitions, M8 and M9 on
# top, and the supply pins as bump pads on M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The partitions take M1 to M6, so the channel grid stops at their edges and M7 crosses
# them. Vias from M6 up get a cut pitch that keeps the kit's via spacing, which the
# generator's default arrays break. The partitions draw 49 mW each, 95% of the die's power,
# through their M6 supply pins, so M7 crosses them at 10.8 um (a V6 array every 10.8 um
# along each M6 pin) and M8 and M9, which carry no signal, run at 10 um: with straps at
# 21.6 and 20 um the drop over the partitions was 2.1% per rail, fed over every M9 strap
# (the plan, Power and layers).
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# each partition's M6 supply pins meet the M7 straps
define_pdn_grid -name partitions -macro -cells {hha_partition} -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# The supply pins are the bump pads: at every bump site, a pin on each M9 strap of its net
# under the bump_pad um pad, VDD sites on a square grid of bump_pitch um and VSS sites a half
# pitch away in both directions. The straps stay as wires, and the generator's pins at the
# die edges go, so the bumps are the grid's only feed. Sites over the keep-out, where the
# straps stop, are left out.
set bump_pitch 40.0
set bump_pad 16.0
proc place_bump_pads {layer_name pitch pad} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set die [$block getDieArea]
  foreach net_name {VDD VSS} shift {0.5 1.0} {
    set net [$block findNet $net_name]
    # The generator runs pin straps 9 nm past the die edge; as plain wires they must end
    # on it.
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          set clipped [list [expr {max([$box xMin], [$die xMin])}] [expr {max([$box yMin], [$die yMin])}] \
            [expr {min([$box xMax], [$die xMax])}] [expr {min([$box yMax], [$die yMax])}]]
          if {$clipped ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            set shape [$box getWireShapeType]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $layer {*}$clipped $shape
          }
          lappend straps $clipped
        }
      }
    }
    set port [lindex [$net getBTerms] 0]
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $port]
    set half [expr {[dbu $pad] / 2}]
    set pads 0
    set shapes 0
    for {set x [dbu [expr {$pitch * $shift}]]} {$x < [$die xMax]} {incr x [dbu $pitch]} {
      for {set y [dbu [expr {$pitch * $shift}]]} {$y < [$die yMax]} {incr y [dbu $pitch]} {
        set found 0
        foreach strap $straps {
          lassign $strap x0 y0 x1 y1
          set bottom [expr {max($y0, $y - $half)}]
          set top [expr {min($y1, $y + $half)}]
          if {$x1 < $x - $half || $x0 > $x + $half || $top - $bottom < $half} {
            continue
          }
          odb::dbBox_create $pin $layer $x0 $bottom $x1 $top
          incr found
        }
        if {$found} {
          incr pads
          incr shapes $found
        }
      }
    }
    $pin setPlacementStatus FIRM
    puts [format "%s: %d bump pads on %s at %.0f um, %d pin shapes" $net_name $pads $layer_name $pitch $shapes]
  }
}
place_bump_pads M9 $bump_pitch $bump_pad
