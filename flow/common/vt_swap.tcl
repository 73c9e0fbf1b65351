# Flops and clock gates at the ends of failing paths to SLVT
# Repair leaves sequential cells alone, while a third of a flop's clock-to-output
# delay and of a gate's setup time goes with SLVT. The cells keep their
# footprint, so nothing moves.
proc swap_sequential_vt {margin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      if {![regexp {^(.*)/[^/]+$} [get_full_name $pin] -> name]} {
        continue
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL" || $name in $swapped} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^((SDF|DFF|ICG)\w+_ASAP7_75t)_(R|L)$} $master -> stem]} {
        continue
      }
      set faster [$db findMaster ${stem}_SL]
      if {$faster eq "NULL"} {
        continue
      }
      $inst swapMaster $faster
      lappend swapped $name
    }
  }
  puts "sequential cells moved to SLVT: [llength $swapped]"
  return [llength $swapped]
}
