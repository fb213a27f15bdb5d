# Tuple inputs on LVT buffers
# Flat timing measures the tuple inputs from the mean of every register, the partitions'
# included, and missed by 1.5 ps on them (run 011), while the top's own timing had 30 ps
# there. Their port and hold buffers take their LVT twins, which have the same footprint
# and pins, so no wire moves.
set db [ord::get_db]
set swapped 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![regexp {^tuple\d_t(data|valid|last)} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![string match BUF*_ASAP7_75t_R $master]} {
        continue
      }
      $inst swapMaster [$db findMaster [string map {_75t_R _75t_L} $master]]
      incr swapped
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          set next [$pin getNet]
        }
      }
    }
    set net $next
  }
}
puts "tuple input buffers moved to LVT: $swapped"

# Last setup misses, by threshold voltage alone
# After detailed routing the top can miss by a few ps where global routing met. Cells on
# those paths take their LVT twins in place, which moves no wire.
extract_routed [stage_dir final]/final_eco.spef
repair_timing -setup -sequence vt_swap -setup_margin 5

report_clock_means [stage_dir final]/clock_means.txt
